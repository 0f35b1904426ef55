#!/usr/bin/env python3
"""Proofs for the mutants that no port-level test can tell apart"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Each mutant proof compares a module with a copy that carries one change, in
# a harness under tests/formal. Its control carries a change that does alter
# the outputs, so the same harness must fail on it. A property proof has no
# mutant.
# The partition with its own units, and the harness's bank whose reads
# return free words
CORE_FILES = ["rtl/dmu_pkg.sv", "tb/sg13g2_slgcp_1_model.sv", "rtl/dmu_clock_gate.sv", "rtl/dmu_reset_sync.sv",
              "rtl/dmu_input_buffer.sv", "rtl/dmu_stripe_cfg.sv", "rtl/dmu_stripe_ctrl.sv", "rtl/dmu_coef_loader.sv",
              "rtl/dmu_node_prefetch.sv", "rtl/dmu_mbist_engine.sv", "rtl/dmu_plane_interp.sv",
              "rtl/dmu_gray_blend.sv", "rtl/dmu_xtalk_mix.sv", "rtl/dmu_stripe.sv", "tests/formal/core_clock_gate.sv"]
CORE_SCRIPT = ["setundef -undriven -anyseq"]

PROOFS = [
    {
        "name": "mbist_engine_flags",
        "top": "mbist_engine_flags",
        "files": ["rtl/dmu_pkg.sv", "tb/sg13g2_slgcp_1_model.sv", "rtl/dmu_clock_gate.sv", "rtl/dmu_mbist_engine.sv",
                  "tests/formal/mbist_engine_flags.sv"],
        "multiclock": True,
        "expect": "pass",
    },
    {
        "name": "mbist_engine_flags_control",
        "top": "mbist_engine_flags",
        "files": ["rtl/dmu_pkg.sv", "tb/sg13g2_slgcp_1_model.sv", "rtl/dmu_clock_gate.sv", "rtl/dmu_mbist_engine.sv",
                  "tests/formal/mbist_engine_flags.sv"],
        "multiclock": True,
        "mutant": ("rtl/dmu_mbist_engine.sv", "dmu_mbist_engine",
                   "            bist_busy <= 1'b1;\n            bist_done <= 1'b0;\n",
                   "            bist_busy <= 1'b1;\n            bist_done <= 1'b1;\n", "replace"),
        "engine": "smtbmc yices",
        "expect": "fail",
    },
    {
        "name": "mbist_seq_busy_seen",
        "top": "mbist_seq_equivalence",
        "files": ["tb/sg13g2_slgcp_1_model.sv", "rtl/dmu_clock_gate.sv", "rtl/dmu_sync.sv", "rtl/dmu_mbist_seq.sv",
                  "tests/formal/mbist_seq_equivalence.sv"],
        "mutant": ("rtl/dmu_mbist_seq.sv", "dmu_mbist_seq",
                   "&& (stripe_busy_seen == '0)", "&& 1'b1"),
        "multiclock": True,
        "expect": "pass",
    },
    {
        "name": "mbist_seq_done_seen_control",
        "top": "mbist_seq_equivalence",
        "files": ["tb/sg13g2_slgcp_1_model.sv", "rtl/dmu_clock_gate.sv", "rtl/dmu_sync.sv", "rtl/dmu_mbist_seq.sv",
                  "tests/formal/mbist_seq_equivalence.sv"],
        "mutant": ("rtl/dmu_mbist_seq.sv", "dmu_mbist_seq",
                   "&& (stripe_done_seen == '1)", "&& 1'b1"),
        "multiclock": True,
        "expect": "fail",
    },
    {
        "name": "shadow_copy_address",
        "top": "shadow_copy_equivalence",
        "files": ["rtl/dmu_pkg.sv", "tb/sg13g2_slgcp_1_model.sv", "rtl/dmu_clock_gate.sv", "rtl/dmu_packet_parser.sv",
                  "rtl/dmu_line_seq.sv", "rtl/dmu_shadow_regs.sv",
                  "tests/formal/shadow_copy_equivalence.sv"],
        "mutant": ("rtl/dmu_shadow_regs.sv", "dmu_shadow_regs",
                   """          copy_issue <= 1'b1;
          copy_address <= REG_CTRL;
        end""",
                   """          copy_issue <= 1'b1;
        end
        if (!(copy_request && !copy_done && !config_busy)) begin
          copy_address <= REG_CTRL;
        end"""),
        "engine": "smtbmc yices",
        "depth": 4,
        "multiclock": True,
        "expect": "pass",
    },
    {
        "name": "shadow_copy_address_control",
        "top": "shadow_copy_equivalence",
        "files": ["rtl/dmu_pkg.sv", "tb/sg13g2_slgcp_1_model.sv", "rtl/dmu_clock_gate.sv", "rtl/dmu_packet_parser.sv",
                  "rtl/dmu_line_seq.sv", "rtl/dmu_shadow_regs.sv",
                  "tests/formal/shadow_copy_equivalence.sv"],
        "mutant": ("rtl/dmu_shadow_regs.sv", "dmu_shadow_regs",
                   "copy_address <= REG_CTRL;", "copy_address <= REG_LINES;"),
        "engine": "smtbmc yices",
        "multiclock": True,
        "expect": "fail",
    },
    {
        "name": "frame_start_bist",
        "top": "frame_start_bist",
        "files": ["rtl/dmu_sync.sv", "rtl/dmu_reset_sync.sv", "rtl/dmu_line_seq.sv", "rtl/dmu_mbist_seq.sv",
                  "tb/sg13g2_slgcp_1_model.sv", "rtl/dmu_clock_gate.sv", "rtl/dmu_mbist_engine.sv",
                  "tests/formal/frame_start_bist.sv"],
        "multiclock": True,
        "expect": "pass",
    },
    {
        "name": "frame_start_bist_control",
        "top": "frame_start_bist",
        "files": ["rtl/dmu_sync.sv", "rtl/dmu_reset_sync.sv", "rtl/dmu_line_seq.sv", "rtl/dmu_mbist_seq.sv",
                  "tb/sg13g2_slgcp_1_model.sv", "rtl/dmu_clock_gate.sv", "rtl/dmu_mbist_engine.sv",
                  "tests/formal/frame_start_bist.sv"],
        "multiclock": True,
        "mutant": ("rtl/dmu_line_seq.sv", "dmu_line_seq",
                   "&& !bist_busy && !bist_launch;", "&& !bist_busy;", "replace"),
        "engine": "smtbmc yices",
        "expect": "fail",
    },
    {
        "name": "prefetch_bottom_bank",
        "top": "prefetch_equivalence",
        "files": ["rtl/dmu_pkg.sv", "tb/sg13g2_slgcp_1_model.sv", "rtl/dmu_clock_gate.sv", "rtl/dmu_input_buffer.sv",
                  "rtl/dmu_coef_loader.sv", "rtl/dmu_node_prefetch.sv", "tests/formal/prefetch_equivalence.sv"],
        "mutant": ("rtl/dmu_node_prefetch.sv", "dmu_node_prefetch",
                   "assign holds_bottom[b] = bottom_bank == 2'(b) && row_complete[b]",
                   "assign holds_bottom[b] = (b == 1 || bottom_bank == 2'(b)) && row_complete[b]"),
        "engine": "smtbmc yices",
        "depth": 6,
        "multiclock": True,
        "expect": "pass",
    },
    {
        "name": "prefetch_bottom_row_control",
        "top": "prefetch_equivalence",
        "files": ["rtl/dmu_pkg.sv", "tb/sg13g2_slgcp_1_model.sv", "rtl/dmu_clock_gate.sv", "rtl/dmu_input_buffer.sv",
                  "rtl/dmu_coef_loader.sv", "rtl/dmu_node_prefetch.sv", "tests/formal/prefetch_equivalence.sv"],
        "mutant": ("rtl/dmu_node_prefetch.sv", "dmu_node_prefetch",
                   "assign rows_ok = |holds_top && |holds_bottom;", "assign rows_ok = |holds_top;"),
        "engine": "smtbmc yices",
        "depth": 40,
        "multiclock": True,
        "expect": "fail",
    },
    {
        "name": "mbist_engine_gate_control",
        "top": "mbist_engine_flags",
        "files": ["rtl/dmu_pkg.sv", "tb/sg13g2_slgcp_1_model.sv", "rtl/dmu_clock_gate.sv", "rtl/dmu_mbist_engine.sv",
                  "tests/formal/mbist_engine_flags.sv"],
        "mutant": ("rtl/dmu_mbist_engine.sv", "dmu_mbist_engine",
                   ".enable(start_q || bist_busy || finish || !rst_n),", ".enable(start_q || bist_busy || !rst_n),",
                   "replace"),
        "multiclock": True,
        "expect": "fail",
    },
    {
        "name": "core_clock_gate",
        "top": "core_clock_gate",
        "files": CORE_FILES,
        "script": CORE_SCRIPT,
        "multiclock": True,
        "expect": "pass",
    },
    {
        "name": "core_clock_gate_control",
        "top": "core_clock_gate",
        "files": CORE_FILES,
        "script": CORE_SCRIPT,
        "mutant": ("rtl/dmu_stripe.sv", "dmu_stripe",
                   "|| bist_hold\n                        || prefetch_active;", "|| bist_hold;", "replace"),
        "multiclock": True,
        "expect": "fail",
    },
    {
        "name": "parser_config_write",
        "top": "parser_config_equivalence",
        "files": ["rtl/dmu_pkg.sv", "tb/sg13g2_slgcp_1_model.sv", "rtl/dmu_clock_gate.sv", "rtl/dmu_packet_parser.sv",
                  "tests/formal/parser_config_equivalence.sv"],
        "mutant": ("rtl/dmu_packet_parser.sv", "dmu_packet_parser",
                   ".enable(write_next || !rst_n),", ".enable(1'b1),"),
        "multiclock": True,
        "expect": "pass",
    },
    {
        "name": "parser_config_write_control",
        "top": "parser_config_equivalence",
        "files": ["rtl/dmu_pkg.sv", "tb/sg13g2_slgcp_1_model.sv", "rtl/dmu_clock_gate.sv", "rtl/dmu_packet_parser.sv",
                  "tests/formal/parser_config_equivalence.sv"],
        "mutant": ("rtl/dmu_packet_parser.sv", "dmu_packet_parser",
                   ".enable(write_next || !rst_n),", ".enable(config_write || !rst_n),"),
        "engine": "smtbmc yices",
        "multiclock": True,
        "expect": "fail",
    },
    {
        "name": "coef_input_register",
        "top": "coef_input_equivalence",
        "files": ["tb/sg13g2_slgcp_1_model.sv", "rtl/dmu_clock_gate.sv", "rtl/dmu_sync.sv", "rtl/dmu_coef_cdc.sv",
                  "tests/formal/coef_input_equivalence.sv"],
        "mutant": ("rtl/dmu_coef_cdc.sv", "dmu_coef_cdc", ".enable(input_take),", ".enable(1'b1),"),
        "multiclock": True,
        "expect": "pass",
    },
    {
        "name": "coef_input_register_control",
        "top": "coef_input_equivalence",
        "files": ["tb/sg13g2_slgcp_1_model.sv", "rtl/dmu_clock_gate.sv", "rtl/dmu_sync.sv", "rtl/dmu_coef_cdc.sv",
                  "tests/formal/coef_input_equivalence.sv"],
        "mutant": ("rtl/dmu_coef_cdc.sv", "dmu_coef_cdc", ".enable(input_take),", ".enable(input_valid),"),
        "engine": "smtbmc yices",
        "multiclock": True,
        "expect": "fail",
    },
]


# A mutant is (file, module, old text, new text), and the copy is renamed to
# MODULE_mutant; with a fifth item "replace" it keeps the name and stands in
# for the original file
def make_mutant(spec, folder):
    path, module, old, new = spec[:4]
    text = (ROOT / path).read_text()
    if text.count(old) != 1:
        raise RuntimeError(f"{path}: {old!r} occurs {text.count(old)} times, expected once")
    text = text.replace(old, new)
    header = re.compile(rf"^module {module}\b", re.MULTILINE)
    if len(header.findall(text)) != 1:
        raise RuntimeError(f"{path}: no single 'module {module}' line")
    if spec[4:] != ("replace",):
        text = header.sub(f"module {module}_mutant", text)
    target = folder / "mutant.sv"
    target.write_text(text)
    return target


def write_job(proof, folder, timeout):
    sources = [ROOT / name for name in proof["files"]]
    spec = proof.get("mutant")
    if spec:
        mutant = make_mutant(spec, folder)
        if spec[4:] == ("replace",):
            sources = [mutant if source == ROOT / spec[0] else source for source in sources]
        else:
            sources.insert(-1, mutant)
    names = " ".join(source.name for source in sources)
    job = folder / f"{proof['name']}.sby"
    job.write_text(
        "[options]\n"
        "mode prove\n"
        f"depth {proof.get('depth', 20)}\n"
        f"multiclock {'on' if proof.get('multiclock') else 'off'}\n"
        f"timeout {timeout}\n\n"
        "[engines]\n"
        f"{proof.get('engine', 'abc pdr')}\n\n"
        "[script]\n"
        f"read_slang --top {proof['top']} {names}\n"
        f"prep -top {proof['top']}\n"
        + "".join(f"{line}\n" for line in proof.get("script", [])) + "\n"
        "[files]\n" + "".join(f"{source}\n" for source in sources))
    return job


def run(proof, out, timeout):
    folder = out / proof["name"]
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    job = write_job(proof, folder, timeout)
    start = time.time()
    result = subprocess.run(["sby", "-f", job.name], cwd=folder, capture_output=True, text=True)
    (folder / "sby.log").write_text(result.stdout + result.stderr)
    done = re.findall(r"DONE \((\w+)", result.stdout)
    status = done[-1].lower() if done else "error"
    # Only a proof (PASS) or a counterexample (FAIL) decides; anything else fails the check
    passed = status == proof["expect"]
    print(f"{proof['name']}: {status.upper()}, expected {proof['expect'].upper()}, "
          f"{time.time() - start:.0f} s{'' if passed else ', log ' + str(folder / 'sby.log')}", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build" / "formal"), help="work folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each proof")
    parser.add_argument("names", nargs="*", help="proofs to run (default: all)")
    args = parser.parse_args()
    out = pathlib.Path(args.out).resolve()
    chosen = [proof for proof in PROOFS if not args.names or proof["name"] in args.names]
    unknown = set(args.names) - {proof["name"] for proof in PROOFS}
    if unknown or not chosen:
        print(f"unknown proofs: {' '.join(sorted(unknown)) or 'none chosen'}")
        return 1
    if shutil.which("sby") is None:
        print("sby is not installed")
        return 1
    failed = 0
    for proof in chosen:
        print(f"{proof['name']}: proving", flush=True)
        if not run(proof, out, args.timeout):
            failed += 1
    print(f"{len(chosen) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
