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


# ENGINE LOCKSTEP
# Random stimulus on decim_engine itself: core resets of one to three edges,
# enables cut at any point (inside the clear as well), bursts of mixer
# beats and history accesses while idle.
ENGINE_BENCH = """module engine_lockstep;
  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic        rst = 1'b1;
  logic        filt_en = 1'b0;
  logic        mode_cfg = 1'b0;
  logic        mix_valid = 1'b0;
  logic [2:0]  mix_stream = '0;
  logic [31:0] mix_data = '0;
  logic        mix_first = 1'b0;
  logic        dbg_req = 1'b0;
  logic        dbg_sel = 1'b0;
  logic [7:0]  dbg_row = '0;
  logic        dbg_we = 1'b0;
  logic [63:0] dbg_wdata = '0;
@DECLARATIONS@
  int stray_cycles = 0;
  int port_mismatches = 0;
  int decimated = 0;
  int cycles = 0;

@INSTANCES@
  // COMPARE
  always @(posedge clk) begin
    cycles++;
    if (@COMPARE@) begin
      port_mismatches++;
      $display("LOCKSTEP MISMATCH at cycle %0d", cycles);
    end
    if (gold.u_engine0.word_valid != mutant.u_engine0.word_valid)
      stray_cycles++;
    if (gold_dec_valid)
      decimated++;
  end

  // STIMULUS
  int seed;
  int hold;
  int stream;
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst = 1'b0;
    hold = 0;
    stream = 0;
    repeat (@CYCLES@) begin
      @(negedge clk);
      rst = ($urandom_range(4999) == 0) || (rst && $urandom_range(1) == 1);

      // Enables of any length, so some cut the clear or a running job
      if (hold == 0) begin
        filt_en = !filt_en;
        mode_cfg = $urandom_range(1);
        hold = filt_en ? ($urandom_range(3) == 0 ? $urandom_range(300) : $urandom_range(6000)) : $urandom_range(40);
      end else
        hold--;

      mix_valid = $urandom_range(2) == 0;
      if (mix_valid) begin
        mix_stream = 3'(stream);
        mix_data = $urandom;
        mix_first = $urandom_range(63) == 0;
        stream = (stream + 1) % (mode_cfg ? 4 : 8);
      end

      dbg_req = gold_filt_idle && !filt_en && !rst && $urandom_range(15) == 0;
      dbg_sel = $urandom_range(1);
      dbg_row = 8'($urandom);
      dbg_we = $urandom_range(1);
      dbg_wdata = {$urandom, $urandom};
    end
    $display("LOCKSTEP word_valid differed in %0d cycles, ports in %0d, %0d decimated words", stray_cycles, port_mismatches, decimated);
    if (port_mismatches == 0 && stray_cycles > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end
endmodule
"""


def run_engine(out, cycles, seeds, control=False):
    lockstep(out, control)
    header = re.search(r"^module decim_engine \(.*?\n\);\n", source("rtl/decim_engine.sv"), re.M | re.S).group(0)
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header, re.M)
    outputs = [(width or "", name) for direction, width, name in ports if direction == "output"]
    declarations = "\n".join(f"  logic {width} {copy}_{name};" for copy in ("gold", "m104") for width, name in outputs)
    instances = ""
    for module, copy, instance in (("decim_engine", "gold", "gold"), ("decim_engine_m104", "m104", "mutant")):
        connections = [f"    .{name} ({'1' + chr(39) + 'b0' if name == 'scan_en' else name})"
                       for direction, width, name in ports if direction == "input"]
        connections += [f"    .{name} ({copy}_{name})" for width, name in outputs]
        instances += f"  {module} {instance} (\n" + ",\n".join(connections) + "\n  );\n\n"
    compare = " || ".join(f"gold_{name} !== m104_{name}" for width, name in outputs)
    bench = (ENGINE_BENCH.replace("@DECLARATIONS@", declarations).replace("@INSTANCES@", instances)
             .replace("@COMPARE@", compare).replace("@CYCLES@", str(cycles)))
    open(os.path.join(out, "engine_lockstep.sv"), "w").write(bench)
    design = ["decim_queue.sv", "decim_pairing.sv", "decim_fir.sv", "decim_engine.sv",
              "sram_256x64.sv", "memory_clock_gate.sv"]
    files = [os.path.join(out, f"{copy}_{name}") for copy in ("gold", "m104") for name in design]
    models = os.path.join(ROOT, "tb", "models")
    files += sorted(os.path.join(models, entry) for entry in os.listdir(models) if entry.endswith(".sv"))
    build = os.path.join(out, "engine_lockstep")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-j", "4", "--top-module", "engine_lockstep", "-Mdir", build,
               os.path.join(out, "engine_lockstep.sv")] + files
    if run(command, os.path.join(out, "engine_lockstep_build.log")) != 0:
        print(f"FAIL  build of engine_lockstep, see {out}/engine_lockstep_build.log")
        return 1
    status = 0
    for seed in range(1, seeds + 1):
        log = os.path.join(out, f"engine_lockstep_seed{seed}.log")
        run([os.path.join(build, "Vengine_lockstep"), f"+seed={seed}"], log)
        text = open(log).read()
        summary = re.search(r"LOCKSTEP .*", text)
        passed = "BENCH PASS" in text and "Error" not in text
        if control:
            passed = "LOCKSTEP MISMATCH" in text
        status |= not passed
        print(f"{'pass' if passed else 'FAIL'}  engine seed {seed}: {summary.group(0) if summary else 'no summary'}")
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
    modes = ("lockstep", "lockstep-control", "engine", "engine-control", "proof")
    if len(sys.argv) < 3 or sys.argv[1] not in modes:
        sys.exit(f"usage: tests/cases/mutant104.py {'|'.join(modes)} OUT_DIR [DEPTH]")
    out = os.path.abspath(sys.argv[2])
    if sys.argv[1].startswith("engine"):
        sys.exit(run_engine(out, 2000000, 4, sys.argv[1] == "engine-control"))
    if sys.argv[1].startswith("lockstep"):
        sys.exit(run_lockstep(out, sys.argv[1] == "lockstep-control"))
    sys.exit(run_proof(out, int(sys.argv[3]) if len(sys.argv) > 3 else 20))
