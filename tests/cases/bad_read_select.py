#!/usr/bin/env python3
import json
import os
import sys

# Each case breaks the read timing of one memory so that its read data are
# taken in a cycle after which the gated macro had no edge. The named
# assertion must stop the top bench in the named run.
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = {
    "bank_late_select": ("rtl/bank_array.sv", "memory", [
        ("  logic [2:0][3:0]        word_select_data;\n",
         "  logic [2:0][3:0]        word_select_data;\n  logic [2:0][3:0]        word_select_late;\n"),
        ("      word_select_data <= '0;\n",
         "      word_select_late <= '0;\n      word_select_data <= '0;\n"),
        ("      word_select_data <= word_select;\n",
         "      word_select_late <= word_select;\n      word_select_data <= word_select_late;\n"),
    ]),
    "twiddle_fetch_without_enable": ("rtl/xform_engine.sv", "workload", [
        ("      twiddle_ce <= dbg_req || fetch;\n", "      twiddle_ce <= dbg_req;\n"),
    ]),
    "history_job_without_enable": ("rtl/decim_fir.sv", "workload", [
        ("      mem_ce <= request;\n", "      mem_ce <= side_valid || take;\n"),
    ]),
    "history_debug_early": ("rtl/decim_engine.sv", "memory", [
        ("      debug_read <= {debug_read[0], debug && !dbg_we};\n",
         "      debug_read <= {debug && !dbg_we, debug_read[0]};\n"),
    ]),
}

if len(sys.argv) != 2:
    sys.exit("usage: tests/cases/bad_read_select.py OUT_DIR")
design = json.load(open(os.path.join(ROOT, "design.json")))
models = os.path.join(ROOT, "tb", "models")

for name, (source, run, faults) in CASES.items():
    out = os.path.join(os.path.abspath(sys.argv[1]), name)
    os.makedirs(out, exist_ok=True)
    text = open(os.path.join(ROOT, source)).read()
    for old, new in faults:
        if text.count(old) != 1:
            sys.exit(f"bad_read_select: {source} no longer holds {old.strip()!r}")
        text = text.replace(old, new)
    faulty = os.path.join(out, os.path.basename(source))
    open(faulty, "w").write(text)

    # Design files with the faulty one, then the models and the top bench
    files = [faulty if path == source else os.path.join(ROOT, path) for path in design["files"]]
    files += sorted(os.path.join(models, entry) for entry in os.listdir(models) if entry.endswith(".sv"))
    files += [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    open(os.path.join(out, "files.f"), "w").write("\n".join(files) + "\n")
    print(f"{name} +test={run} {os.path.join(out, 'files.f')}")
