#!/usr/bin/env python3
import json
import os
import re
import subprocess
import sys

# Mutant 104 of the release 1.5 draw takes 'rst || flush' away from
# word_valid of filter engine 0. This writes two checks of it into OUT_DIR:
# a lockstep top that runs the design and a mutant copy side by side under a
# bench and compares every output, and a proof on decim_engine with a shadow
# of the mutant's word and part stages beside the real ones.
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
LOCKED_RUNS = ["+test=workload", "+test=back2back +phase=36", "+test=tready",
               "+test=errors", "+test=memory", "+test=resets"]
OCC_DONE_RUNS = ["+test=back2back", "+test=mode1", "+test=core_reset",
                 "+test=clear_edge +offset=-1", "+test=clear_edge +offset=0",
                 "+test=clear_edge +offset=1"]
WORD_VALID = ("    if (rst || flush)\n      word_valid <= 1'b0;\n"
              "    else\n      word_valid <= fetch_valid;\n")
MUTANT = ("    if ((rst || flush) && ENGINE != 0)\n      word_valid <= 1'b0;\n"
          "    else\n      word_valid <= fetch_valid;\n")
PART_STAGE_END = "      first_q_low <= first_q * first_low;\n    end\n  end\n"
PART_DATA = ["part_start", "part_last", "part_stream", "part_level", "part_first",
             "second_i_high", "second_i_low", "second_q_high", "second_q_low",
             "first_i_high", "first_i_low", "first_q_high", "first_q_low"]


# Each control breaks one step of the argument, so its proof must fail
CONTROLS = {
    "part_not_cleared": ("decim_fir.sv", "    part_valid_m104 <= (rst || flush) ? 1'b0 : word_valid_m104;\n",
                         "    part_valid_m104 <= word_valid_m104;\n"),
    "clear_skipped": ("decim_engine.sv", "        IDLE: if (filt_en) state <= CLEAR;\n",
                      "        IDLE: if (filt_en) state <= RUN;\n"),
    "no_first_reset": ("decim_fir.sv", "      assume (rst);\n", ""),
}


def source(path):
    return open(os.path.join(ROOT, path)).read()


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        sys.exit(f"mutant104: {where} no longer holds {old.strip()!r}")
    return text.replace(old, new)


def run(command, log, cwd=None):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT).returncode


# LOCKSTEP SOURCES
def lockstep(out, control=False):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    os.makedirs(out, exist_ok=True)
    names = [re.search(r"^module\s+(\w+)", source(path), re.M).group(1) for path in design["files"]]
    files = []
    for path in design["files"]:
        text = source(path)

        # Gold copy keeps every name but the top
        gold = re.sub(r"^module prach_fde\b", "module prach_fde_gold", text, flags=re.M)
        files.append(os.path.join(out, "gold_" + os.path.basename(path)))
        open(files[-1], "w").write(gold)

        # Mutant copy renames every module of rtl/
        mutant = text
        for name in names:
            mutant = re.sub(rf"^module\s+{name}(?=\s*[#(])", f"module {name}_m104", mutant, flags=re.M)
            mutant = re.sub(rf"^(\s+){name}(?=\s+(#|\w+\s*\())", rf"\1{name}_m104", mutant, flags=re.M)
        if re.search(r"^module\s+\w+(?<!_m104)\b", mutant, re.M):
            sys.exit(f"mutant104: a module of {path} kept its name in the mutant copy")
        if path == "rtl/decim_fir.sv":
            mutant = replace_once(mutant, WORD_VALID, MUTANT, path)
        if control and path == "rtl/decim_engine.sv":
            mutant = replace_once(mutant, *CONTROLS["clear_skipped"][1:], path)
        files.append(os.path.join(out, "m104_" + os.path.basename(path)))
        open(files[-1], "w").write(mutant)

    # Top of the same ports, driven by the gold copy
    header = re.search(r"^module prach_fde #\(.*?\n\);\n", source("rtl/prach_fde.sv"), re.M | re.S).group(0)
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header, re.M)
    outputs = [(width or "", name) for direction, width, name in ports if direction == "output"]
    lines = [header]
    lines += [f"  logic {width} m104_{name};" for width, name in outputs]
    lines.append("  int stray_cycles = 0;")
    lines.append("  int port_mismatches = 0;\n")
    lines.append("  prach_fde_gold #(.NUM_BFLY (NUM_BFLY)) gold (.*);\n")
    connections = [f"    .{name} ({name})" for direction, width, name in ports if direction == "input"]
    connections += [f"    .{name} (m104_{name})" for width, name in outputs]
    lines.append("  prach_fde_m104 #(.NUM_BFLY (NUM_BFLY)) mutant (\n" + ",\n".join(connections) + "\n  );\n")
    compare = " || ".join(f"{name} !== m104_{name}" for width, name in outputs)
    lines.append("  always @(posedge clk or negedge clk or posedge pclk or negedge pclk) begin")
    lines.append(f"    if ({compare}) begin")
    lines.append("      port_mismatches++;")
    lines.append("      $error(\"LOCKSTEP MISMATCH at %t\", $time);")
    lines.append("    end")
    lines.append("  end\n")
    lines.append("  always @(posedge clk)")
    lines.append("    if (gold.u_decim_engine.u_engine0.word_valid != mutant.u_decim_engine.u_engine0.word_valid)")
    lines.append("      stray_cycles++;\n")
    lines.append("  final")
    lines.append("    $display(\"LOCKSTEP word_valid differed in %0d cycles, ports in %0d\", stray_cycles, port_mismatches);\n")
    lines.append("endmodule")
    files.append(os.path.join(out, "lockstep_top.sv"))
    open(files[-1], "w").write("\n".join(lines) + "\n")

    models = os.path.join(ROOT, "tb", "models")
    files += sorted(os.path.join(models, entry) for entry in os.listdir(models) if entry.endswith(".sv"))
    return files


def run_lockstep(out, control=False):
    files = lockstep(out, control)
    status = 0
    benches = [("prach_fde_tb", [os.path.join(ROOT, path) for path in json.load(open(os.path.join(ROOT, "design.json")))["bench"]["files"]], LOCKED_RUNS),
               ("occ_done_tb", [os.path.join(ROOT, "tb", "occ_done_tb.sv")], OCC_DONE_RUNS)]
    if control:
        benches = [(benches[0][0], benches[0][1], ["+test=memory"])]
    for top, bench, runs in benches:
        build = os.path.join(out, top)
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--timescale", "1ns/1ps", "-j", "4", "--x-initial", "unique", "--x-assign", "unique",
                   "--top-module", top, "-Mdir", build] + files + bench
        if run(command, os.path.join(out, top + "_build.log")) != 0:
            print(f"FAIL  build of {top}, see {out}/{top}_build.log")
            return 1
        for plusargs in runs:
            # Fill 0 and fill 1 give both copies the same start state
            for fill in ("0", "1"):
                name = f"{top}_{plusargs}_fill{fill}".replace("+", "").replace(" ", "_").replace("=", "-")
                log = os.path.join(out, name + ".log")
                run([os.path.join(build, "V" + top), "+verilator+rand+reset+" + fill, "+period_ns=1"] + plusargs.split(), log)
                text = open(log).read()
                summary = re.search(r"LOCKSTEP word_valid differed in (\d+) cycles, ports in (\d+)", text)
                passed = "BENCH PASS" in text and "BENCH FAIL" not in text and "MISMATCH" not in text
                if control:
                    passed = "LOCKSTEP MISMATCH" in text
                if not passed or summary is None:
                    status = 1
                print(f"{'pass' if passed else 'FAIL'}  {top} {plusargs} fill {fill}: "
                      f"{summary.group(0) if summary else 'no lockstep summary'}")
    return status


# PROOF SOURCES
def shadow(text):
    registers = "\n".join(f"  logic {declaration}" for declaration in [
        "word_valid_m104;", "part_valid_m104;", "part_start_m104;", "part_last_m104;",
        "[2:0] part_stream_m104;", "[LEVEL_BITS-1:0] part_level_m104;", "part_first_m104;",
        "signed [23:0] second_i_high_m104;", "signed [24:0] second_i_low_m104;",
        "signed [23:0] second_q_high_m104;", "signed [24:0] second_q_low_m104;",
        "signed [23:0] first_i_high_m104;", "signed [24:0] first_i_low_m104;",
        "signed [23:0] first_q_high_m104;", "signed [24:0] first_q_low_m104;", "started = 1'b0;"])
    loads = "\n".join(f"      {name}_m104 <= {expression};" for name, expression in [
        ("part_start", "word_start"), ("part_last", "word_last"), ("part_stream", "word_stream"),
        ("part_level", "word_level"), ("part_first", "word_first"),
        ("second_i_high", "second_i * second_high"), ("second_i_low", "second_i * second_low"),
        ("second_q_high", "second_q * second_high"), ("second_q_low", "second_q * second_low"),
        ("first_i_high", "first_i * first_high"), ("first_i_low", "first_i * first_low"),
        ("first_q_high", "first_q * first_high"), ("first_q_low", "first_q * first_low")])
    equal = " && ".join(f"{name}_m104 == {name}" for name in PART_DATA)
    block = f"""
  // MUTANT 104 SHADOW
{registers}

  always_ff @(posedge clk) begin
    started <= 1'b1;
    word_valid_m104 <= (ENGINE == 0) ? fetch_valid : ((rst || flush) ? 1'b0 : fetch_valid);
    part_valid_m104 <= (rst || flush) ? 1'b0 : word_valid_m104;
    if (word_valid_m104) begin
{loads}
    end
  end

  always @* begin
    if (!started) begin
      assume (rst);
      assume (word_valid_m104 == word_valid && part_valid_m104 == part_valid);
      assume ({equal});
    end
    assert (part_valid_m104 == part_valid);
    if (part_valid)
      assert ({equal});
  end
"""
    return replace_once(text, PART_STAGE_END, PART_STAGE_END + block, "rtl/decim_fir.sv")


def proof(out, depth, control=None):
    os.makedirs(out, exist_ok=True)

    # The history macros only feed data words, so a free read word covers them
    stub = """module sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);
  (* anyseq *) logic [63:0] free;
  assign rdata = free;
endmodule
"""
    open(os.path.join(out, "sram_stub.sv"), "w").write(stub)

    # The RTL's own assertions are checked in simulation and left out here
    files = ["sram_stub.sv", "decim_queue.sv", "decim_pairing.sv", "decim_fir.sv", "decim_engine.sv"]
    for name in files[1:]:
        text = shadow(source("rtl/" + name)) if name == "decim_fir.sv" else source("rtl/" + name)
        text = re.sub(r"\n  assert property.*?;(?=\n)", "", text, flags=re.S)
        if control and CONTROLS[control][0] == name:
            text = replace_once(text, CONTROLS[control][1], CONTROLS[control][2], name)
        open(os.path.join(out, name), "w").write(text)
    sby = f"""[options]
mode prove
depth {depth}

[engines]
smtbmc yices

[script]
read_slang {' '.join(files)}
prep -top decim_engine

[files]
{chr(10).join(os.path.join(out, name) for name in files)}
"""
    open(os.path.join(out, "mutant104.sby"), "w").write(sby)
    return os.path.join(out, "mutant104.sby")


def run_proof(out, depth):
    failed = 0
    for control in [None] + list(CONTROLS):
        folder = os.path.join(out, control or "mutant")
        sby = proof(folder, depth, control)
        status = run(["sby", "-f", sby], os.path.join(folder, "sby.log"), cwd=folder)
        result = re.findall(r"DONE \((\w+), rc=(\d+)\)", open(os.path.join(folder, "sby.log")).read())
        result = result[-1][0] if result else "no result"
        expected = "PASS" if control is None else "FAIL"
        failed |= result != expected
        print(f"{'pass' if result == expected else 'FAIL'}  {control or 'mutant'} at depth {depth}: {result}, expected {expected}")
    return failed


if __name__ == "__main__":
    if len(sys.argv) < 3 or sys.argv[1] not in ("lockstep", "lockstep-control", "proof"):
        sys.exit("usage: tests/cases/mutant104.py lockstep|lockstep-control|proof OUT_DIR [DEPTH]")
    out = os.path.abspath(sys.argv[2])
    if sys.argv[1].startswith("lockstep"):
        sys.exit(run_lockstep(out, sys.argv[1] == "lockstep-control"))
    sys.exit(run_proof(out, int(sys.argv[3]) if len(sys.argv) > 3 else 20))
