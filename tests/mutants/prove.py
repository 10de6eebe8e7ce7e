#!/usr/bin/env python3
# ============================================================================
# prove.py  Equivalence proofs of surviving mutants
# ============================================================================

import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
OUT = os.path.join(ROOT, "build", "mutants")
FILES = ["iqc_pkg.sv", "iqc_clock_gate.sv", "iqc_sram_256x256.sv", "iqc_sram_64x256.sv",
         "iqc_input.sv", "iqc_scheduler.sv", "iqc_read_port.sv", "iqc_window.sv",
         "iqc_rotate.sv", "iqc_tap.sv", "iqc_sum.sv", "iqc_estimator.sv", "iqc_coef.sv",
         "iqc_config.sv", "iqc_output.sv", "iqc_network.sv", "snaefell_iqc.sv"]
SECONDS = int(os.environ.get("PROOF_SECONDS", "900"))


# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Each mutant is one edit of the RTL text, (file, text, replacement), that
# gives the change signoff reports for its number, and the modules that the
# proof leaves out. Their outputs are free and shared by both designs, and
# their inputs are compared in every cycle like the block's outputs.
DATAPATH = ["iqc_read_port", "iqc_rotate", "iqc_tap", "iqc_sum"]
AROUND_SCHEDULER = ["iqc_read_port", "iqc_rotate", "iqc_window", "iqc_network"]

MUTANTS = {
    # iqc_coef.sv:78, '!read_q.valid' stuck at 1
    "coef_staging_free": ("iqc_coef.sv",
                          "&& !read_q.valid && !capture_q.valid;",
                          "&& 1'b1 && !capture_q.valid;", DATAPATH),

    # iqc_coef.sv:261, macro[0].copy stuck at 1 as the condition of the group load
    "coef_group_copy": ("iqc_coef.sv",
                        "      if (copy) begin\n        group_q <= slot.tone[11:6];",
                        "      if (copy || chain == 0) begin\n        group_q <= slot.tone[11:6];", DATAPATH),

    # iqc_window.sv:135, window_start stuck at 1 in the mirror gate enable
    "window_mirror_gate": ("iqc_window.sv",
                           ".enable      (mirror_shift | mirror_merge | window_start | mirror_restart),",
                           ".enable      (mirror_shift | mirror_merge | 1'b1 | mirror_restart),", ["iqc_read_port"]),

    # iqc_scheduler.sv:245, the early mirror term stuck at 1 in the look-ahead decode
    "scheduler_mirror_live": ("iqc_scheduler.sv",
                              "  assign ahead = (final_step & last_pass) ? flags_t'('0) : "
                              "decode(ahead_step, pair, pair & (ahead_group == 6'd0));",
                              "  assign ahead = (final_step & last_pass) ? flags_t'('0) : "
                              "decode_ahead(ahead_step, pair, pair & (ahead_group == 6'd0));", ["iqc_tap", "iqc_sum"]),

    # iqc_scheduler.sv:756, stage[2].pair stuck at 0 as the select of output_use
    "scheduler_release": ("iqc_scheduler.sv",
                          "        else begin\n          output_use[{stage[2].chain, stage[2].buffer}] <= 1'b0;\n"
                          "        end\n",
                          "        output_use[{stage[2].chain, stage[2].buffer}] <= 1'b0;\n", AROUND_SCHEDULER),

    # Bad input: s_axis_tready no longer waits for the tap clear after reset
    "bad_ready": ("iqc_input.sv",
                  "assign ready_next = rst_n & ~clear_busy & ",
                  "assign ready_next = rst_n & ",
                  AROUND_SCHEDULER),
}


def look_ahead_copy(text):
    """The look-ahead decode as a function of its own, with the mutant's term."""
    original = re.search(r"  function automatic flags_t decode\(.*?endfunction\n", text, re.S)[0]
    mutated = original.replace("function automatic flags_t decode(", "function automatic flags_t decode_ahead(")
    mutated = mutated.replace("((at >= 13'(MIRROR_START)) && (at < 13'(PREFILL))) ||", "1'b1 ||", 1)
    return text.replace(original, original + "\n" + mutated, 1)


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
def run(command, log, cwd):
    with open(log, "w") as stream:
        done = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, text=True)
    return done.returncode, open(log).read()


def elaborate(folder, rtl, name, outside):
    files = " ".join(os.path.join(rtl, file) for file in FILES)
    script = (f"read_verilog -sv {HERE}/stubs.v\n"
              f"read_slang --top snaefell_iqc --ignore-assertions --keep-hierarchy --single-unit {files}\n"
              "hierarchy -top snaefell_iqc\n"
              + "".join(f"blackbox {module}*\n" for module in outside) +
              "proc\nflatten\nmemory\nopt_clean\nasync2sync\ndffunmap\nopt_clean\n"
              f"write_json {name}.json\n")
    open(os.path.join(folder, f"{name}.ys"), "w").write(script)
    status, text = run(["yosys", "-q", "-s", f"{name}.ys"], os.path.join(folder, f"{name}.log"), folder)
    if status:
        sys.exit(f"FAIL {name}: Yosys cannot read the RTL, see {folder}/{name}.log")
    status, _ = run([sys.executable, os.path.join(HERE, "cut.py"), f"{name}.json", f"{name}_cut.json", *outside],
                    os.path.join(folder, f"{name}_cut.log"), folder)
    if status:
        sys.exit(f"FAIL {name}: cut.py failed, see {folder}/{name}_cut.log")


def prove(mutant):
    folder = os.path.join(OUT, mutant)
    shutil.rmtree(folder, ignore_errors=True)
    rtl = os.path.join(folder, "rtl")
    os.makedirs(rtl)

    # Mutated copy of the RTL
    file, text, replacement, outside = MUTANTS[mutant]
    for name in FILES:
        shutil.copy(os.path.join(ROOT, "rtl", name), rtl)
    path = os.path.join(rtl, file)
    source = open(path).read()
    if source.count(text) != 1:
        sys.exit(f"FAIL {mutant}: the mutated text is not found exactly once in {file}")
    if mutant == "scheduler_mirror_live":
        source = look_ahead_copy(source)
    open(path, "w").write(source.replace(text, replacement))

    # Miter
    elaborate(folder, os.path.join(ROOT, "rtl"), "gold", outside)
    elaborate(folder, rtl, "gate", outside)
    script = ("read_json gold_cut.json\nrename snaefell_iqc gold\n"
              "read_json gate_cut.json\nrename snaefell_iqc gate\n"
              "miter -equiv -flatten -ignore_gold_x gold gate miter\n"
              "hierarchy -top miter\n"
              "opt -fast -nodffe -nosdff\nsetundef -zero\nsetundef -zero -init\n"
              "techmap\nopt_clean\nabc -g AND\nopt_clean\n"
              "write_aiger -map miter.map miter.aig\n")
    open(os.path.join(folder, "miter.ys"), "w").write(script)
    status, _ = run(["yosys", "-q", "-s", "miter.ys"], os.path.join(folder, "miter.log"), folder)
    if status:
        sys.exit(f"FAIL {mutant}: no miter, see {folder}/miter.log")

    # Proof
    command = ("read_aiger miter.aig; print_stats; &get -n; &scl; &scorr; &put; print_stats; "
               f"orpos; pdr -v -T {SECONDS - 60}")
    status, text = run(["prlimit", f"--cpu={SECONDS}", "yosys-abc", "-c", command],
                       os.path.join(folder, "proof.log"), folder)
    if re.search(r"^(Networks are equivalent|Property proved)", text, re.M):
        print(f"PROVED {mutant}: equivalent to the RTL from a start of zeros, "
              f"outside {', '.join(outside)} and the SRAM macros")
        return True
    found = re.search(r"(Networks are NOT EQUIVALENT.*|.*was asserted in frame \d+.*)", text)
    if found:
        print(f"NOT EQUIVALENT {mutant}: {found[1].strip()}")
    else:
        print(f"UNDECIDED {mutant}: no verdict in {SECONDS} s of processor time, see {folder}/proof.log")
    return False


def main():
    names = sys.argv[1:] or [name for name in MUTANTS if not name.startswith("bad_")]
    unknown = [name for name in names if name not in MUTANTS]
    if unknown:
        sys.exit(f"unknown mutant {unknown[0]}; known: {', '.join(MUTANTS)}")
    results = [prove(name) for name in names]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
