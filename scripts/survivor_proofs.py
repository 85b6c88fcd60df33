#!/usr/bin/env python3
# ----------------------------------------------------------------------
# survivor_proofs.py  :  proofs that the surviving mutants change nothing
# ----------------------------------------------------------------------
# Three mutants of the sign-off draw survive every bench run. Each is
# settled here by a proof on the RTL, with the open formal tools:
#
#   rank_read_gate     rtl/sram_256x16.sv line 53, read_done stuck at 1.
#                      The wrapper with the read register's gate held open
#                      is proved sequentially equivalent to the wrapper as
#                      it stands, with the kit's behavioural SRAM model,
#                      by inductive sequential equivalence (ABC's dsec).
#   correlator_start   rtl/correlator.sv line 1015, the start match of
#                      busy's logic stuck at 1. The invariant on which the
#                      mutant's next value of busy equals the design's is
#                      proved by induction (tests/formal/correlator_busy.sv).
#   output_setup       rtl/output_stage.sv line 931, step[0] inverted in
#                      'step == ST_WRITE' of setup_accept. The properties
#                      on which the mutant's early clear is never read are
#                      proved by induction (tests/formal/output_stage_setup.sv).
#
# With --case, each proof is run on a design with a planted fault instead,
# and must not pass. Any crash, time-out or undecided result fails.

import argparse
import os
import re
import shutil
import subprocess
import sys

KIT_SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
ICG_MODEL = "tests/formal/icg_model.sv"
TIME_LIMIT = 1200

PROOFS = [
    {
        "name": "rank_read_gate",
        "site": ("rtl/sram_256x16.sv", 53, "read_done <= en & ~we;"),
        "kind": "equivalence",
        "top": "sram_256x16",
        "rtl": ["rtl/clock_gate.sv", "rtl/sram_256x16.sv"],
        "kit": ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_256x16_c2_bm_bist.v"],
        # the mutant: the read register's gate open in every cycle
        "mutant": ("rtl/sram_256x16.sv", ".enable    (read_done),", ".enable    (1'b1),"),
        # planted fault: the read register loads only on a read that writes
        "fault": ("rtl/sram_256x16.sv", ".enable    (read_done),", ".enable    (read_done & we),"),
    },
    {
        "name": "correlator_start",
        "site": ("rtl/correlator.sv", 1015, "if (start) begin"),
        "kind": "property",
        "top": "correlator",
        "rtl": ["rtl/clock_gate.sv", "rtl/correlator.sv"],
        "properties": "tests/formal/correlator_busy.sv",
        "checks": 2,
        # planted fault: the start leaves busy clear
        "fault": ("rtl/correlator.sv",
                  "            calc_state <= CALC_STAMP;\n            busy       <= 1'b1;\n",
                  "            calc_state <= CALC_STAMP;\n"),
    },
    {
        "name": "output_setup",
        "site": ("rtl/output_stage.sv", 931, "assign setup_accept = (step == ST_WRITE)"),
        "kind": "property",
        "top": "output_stage",
        "rtl": ["rtl/clock_gate.sv", "rtl/sync_2ff.sv", "rtl/output_stage.sv"],
        "properties": "tests/formal/output_stage_setup.sv",
        "checks": 5,
        # planted fault: the last operation returns to idle, not to ST_WRITE
        "fault": ("rtl/output_stage.sv",
                  "| op_index[2]) begin\n              step <= ST_WRITE;",
                  "| op_index[2]) begin\n              step <= ST_IDLE;"),
    },
]


def say(text):
    print(f"survivor_proofs: {text}", flush=True)


def run(command, log, cwd=None):
    """Run a command with its output in log; return (exit code, output)."""
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=TIME_LIMIT)
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\nsurvivor_proofs: time-out after {TIME_LIMIT} s\n"
        code = -1
    with open(log, "w") as out:
        out.write(output)
    return code, output


def edited_copy(work, change):
    """Copy one RTL file into work/rtl with one text changed exactly once."""
    path, old, new = change
    with open(path) as source:
        text = source.read()
    if text.count(old) != 1:
        raise RuntimeError(f"{path} holds '{old.strip()}' {text.count(old)} times, not once")
    os.makedirs(os.path.join(work, "rtl"), exist_ok=True)
    copy = os.path.abspath(os.path.join(work, "rtl", os.path.basename(path)))
    with open(copy, "w") as out:
        out.write(text.replace(old, new))
    return copy


def check_site(proof):
    path, line, text = proof["site"]
    with open(path) as source:
        lines = source.read().splitlines()
    # sign-off names the line that opens a register's block, so the text
    # may stand on the next line
    if line > len(lines) or text not in " ".join(lines[line - 1:line + 1]):
        raise RuntimeError(f"{path} line {line} no longer holds '{text}': the survivor moved")


def aiger(work, label, proof, rtl):
    script = os.path.join(work, f"{label}.ys")
    kit = " ".join(os.path.join(KIT_SRAM, name) for name in proof["kit"])
    with open(script, "w") as out:
        out.write("\n".join([
            f"read_verilog -D FUNCTIONAL {kit}",
            f"read_slang --top {proof['top']} {os.path.abspath(ICG_MODEL)} {' '.join(rtl)}",
            f"hierarchy -check -top {proof['top']}",
            "proc", "flatten", "memory_map", "opt_clean",
            "clk2fflogic",
            "setundef -undriven -zero",
            "setundef -init -zero",
            "techmap", "opt -fast", "aigmap", "opt_clean",
            f"write_aiger -zinit -symbols {label}.aig",
            "",
        ]))
    code, _ = run(["yosys", "-q", "-s", os.path.basename(script)], os.path.join(work, f"{label}_yosys.log"), cwd=work)
    if code != 0:
        raise RuntimeError(f"synthesis of the {label} model failed (exit {code}), see {work}/{label}_yosys.log")


def equivalence(proof, work, fault):
    """Original wrapper against the mutant (or the planted fault)."""
    gold_rtl = [os.path.abspath(path) for path in proof["rtl"]]
    other = edited_copy(work, proof["fault"] if fault else proof["mutant"])
    gate_rtl = [other if os.path.basename(path) == os.path.basename(other) else path for path in gold_rtl]
    aiger(work, "original", proof, gold_rtl)
    aiger(work, "mutant", proof, gate_rtl)
    code, output = run(["yosys-abc", "-c", f"dsec -T {TIME_LIMIT - 60} original.aig mutant.aig"],
                       os.path.join(work, "dsec.log"), cwd=work)
    verdicts = re.findall(r"Networks are ([A-Za-z ]+?)\.", output)
    if code != 0 or len(verdicts) != 1:
        return "ERROR", f"no single verdict from the equivalence check (exit {code})"
    verdict = verdicts[0].split(" after")[0]
    return ("PASS" if verdict == "equivalent" else verdict.upper()), f"networks are {verdicts[0]}"


def property_proof(proof, work, fault):
    rtl = [os.path.abspath(path) for path in proof["rtl"]]
    if fault:
        copy = edited_copy(work, proof["fault"])
        rtl = [copy if os.path.basename(path) == os.path.basename(copy) else path for path in rtl]
    files = [os.path.abspath(ICG_MODEL)] + rtl + [os.path.abspath(proof["properties"])]
    top = proof["top"]
    top_file = os.path.basename(proof["rtl"][-1])
    config = os.path.join(work, "proof.sby")
    with open(config, "w") as out:
        out.write("\n".join([
            "[options]", "mode prove", "depth 8", "multiclock on", "",
            "[engines]", "smtbmc yices", "",
            "[script]",
            f"read_slang --top {top} " + " ".join(os.path.basename(path) for path in files),
            f"prep -top {top}",
            # the design's own assertions are the bench's; only the bound
            # properties are proved here
            f"chformal -assert -remove {top}/a:src=*{top_file}:*",
            f"select -assert-count {proof['checks']} {top}/t:$check",
            "",
            "[files]",
        ] + files + [""]))
    code, output = run(["sby", "-f", "-d", os.path.join(work, "proof"), config], os.path.join(work, "sby.log"))
    match = re.search(r"DONE \((\w+), rc=(\d+)\)", output)
    if not match:
        return "ERROR", f"no verdict from the proof (exit {code})"
    status = match.group(1)
    detail = "proved by induction" if "successful proof by k-induction" in output else f"sby {status}, rc={match.group(2)}"
    return ("PASS" if status == "PASS" and code == 0 else status), detail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--case", action="store_true", help="run each proof on a planted fault, which must not pass")
    parser.add_argument("--only", help="one proof by name")
    args = parser.parse_args()

    failed = []
    for proof in PROOFS:
        if args.only and proof["name"] != args.only:
            continue
        work = os.path.join(args.out, proof["name"] + ("_fault" if args.case else ""))
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        try:
            check_site(proof)
            if proof["kind"] == "equivalence":
                status, detail = equivalence(proof, work, args.case)
            else:
                status, detail = property_proof(proof, work, args.case)
        except (RuntimeError, OSError) as error:
            status, detail = "ERROR", str(error)
        if args.case:
            if status == "PASS":
                say(f"FAIL {proof['name']}: the proof passed on a planted fault ({detail})")
                failed.append(proof["name"])
            elif status == "ERROR":
                say(f"FAIL {proof['name']}: the proof did not run on the planted fault ({detail})")
                failed.append(proof["name"])
            else:
                say(f"case {proof['name']}: not proved on the planted fault, as it must ({status}: {detail})")
        else:
            if status == "PASS":
                say(f"PASS {proof['name']}: {detail}")
            else:
                say(f"FAIL {proof['name']}: {status}: {detail}")
                failed.append(proof["name"])
    if args.only and not any(proof["name"] == args.only for proof in PROOFS):
        say(f"FAIL no proof named {args.only}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
