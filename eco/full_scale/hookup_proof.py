# Heron-CEC FULL_SCALE hook-up proof

# The start and patched register blocks are opened up with every flip-flop as a free state input and its next
# state as an output. With the same state and inputs, the start block's next state passed through the hook-up
# must equal the patched block's next state for every register; Yosys's SAT proves it over all values.

import argparse
import re
import subprocess
import sys
from pathlib import Path

# Internal wires that expose also lists; they differ by design and reach the state only through compared registers
INTERNAL = {"aw_capture", "w_capture", "ar_capture", "write_done", "read_done", "write_go", "read_go",
            "write_response", "register_write", "segments_clamped", "read_response", "read_value", "config_write",
            "user_write", "clear_write"}
HOOKED = {"s_axil_rdata_d", "s_axil_rresp_d", "s_axil_bresp_d"}

HOOKUP = """
    logic [31:0] rdata_hook;
    logic [1:0]  rresp_hook;
    logic [1:0]  bresp_hook;

    heron_full_scale_hookup u_hook (
        .full_scale          (w_full_scale),
        .engine_idle_qn      (w_engine_q != 2'd0),
        .engine_sequence_qn  (w_engine_q != 2'd1),
        .aw_held_qn          (!w_aw_held_q),
        .w_held_qn           (!w_w_held_q),
        .ar_held_qn          (!w_ar_held_q),
        .read_address_qn     (~w_read_address_q[12:2]),
        .write_address_qn    (~w_write_address_q[12:2]),
        .read_reset_seen_qn  (!w_read_reset_seen_q),
        .write_reset_seen_qn (!w_write_reset_seen_q),
        .axil_reset_qn       (!w_reset),
        .core_reset_qn       (!w_core_reset),
        .rdata_d             (o_w_s_axil_rdata_d),
        .rresp_d             (o_w_s_axil_rresp_d),
        .bresp_d             (o_w_s_axil_bresp_d),
        .rdata_d_new         (rdata_hook),
        .rresp_d_new         (rresp_hook),
        .bresp_d_new         (bresp_hook)
    );
"""


def run_yosys(script, log):
    with open(log, "w") as stream:
        return subprocess.run(["yosys", "-p", script], stdout=stream, stderr=subprocess.STDOUT).returncode


def ports(path):
    text = path.read_text()
    head = text[:text.index("function")] if "function" in text else text
    return [(m.group(1), m.group(2) or "", m.group(3))
            for m in re.finditer(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*(\\\S+|\w+)\s*;", head, re.M)]


def wire(name):
    return "w_" + re.sub(r"[^A-Za-z0-9_]", "_", name.lstrip("\\"))


def connect(items, prefix):
    pins = []
    for direction, _, name in items:
        pin = name + " " if name.startswith("\\") else name
        pins.append("        .%s(%s)" % (pin, wire(name) if direction == "input" else prefix + wire(name)))
    return ",\n".join(pins)


def write_miter(old, new, path):
    inputs = {name: width for direction, width, name in new if direction == "input"}
    missing = [name for direction, _, name in old if direction == "input" and name not in inputs]
    if missing:
        sys.exit("hookup proof: start inputs missing from the patched block: %s" % missing)
    lines = ["module miter (", "    output logic ok,"]
    lines.append(",\n".join("    input  logic %s %s" % (width, wire(name)) for name, width in inputs.items()))
    lines.append(");")
    lines += ["    logic %s o_%s;" % (width, wire(name)) for direction, width, name in old if direction == "output"]
    lines += ["    logic %s n_%s;" % (width, wire(name)) for direction, width, name in new if direction == "output"]
    lines.append("    regs_old u_old (\n%s\n    );" % connect(old, "o_"))
    lines.append("    regs_new u_new (\n%s\n    );" % connect(new, "n_"))
    lines.append(HOOKUP)
    terms = []
    for direction, _, name in old:
        short = wire(name)[2:]
        if direction != "output" or short.endswith("_c") or short in INTERNAL or short in HOOKED:
            continue
        terms.append("(o_%s == n_%s)" % (wire(name), wire(name)))
    terms += ["(rdata_hook == n_w_s_axil_rdata_d)", "(rresp_hook == n_w_s_axil_rresp_d)",
              "(bresp_hook == n_w_s_axil_bresp_d)"]
    lines.append("    assign ok = %s;\nendmodule" % " &&\n        ".join(terms))
    path.write_text("\n".join(lines) + "\n")
    return len(terms)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, type=Path, help="the start release's heron_regs.sv")
    parser.add_argument("--patched", required=True, type=Path, help="the patched heron_regs.sv")
    parser.add_argument("--hookup", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # Rename the two register blocks apart
    (args.out / "regs_old.sv").write_text(args.start.read_text().replace("module heron_regs", "module regs_old"))
    (args.out / "regs_new.sv").write_text(args.patched.read_text().replace("module heron_regs", "module regs_new"))

    # Open up both blocks
    print("hookup proof: opening up the start and patched register blocks")
    for version in ("old", "new"):
        script = ("read_slang %s --top regs_%s; proc; opt_clean; memory; opt_clean; expose -evert-dff; opt_clean; "
                  "write_verilog -noattr %s" % (args.out / ("regs_%s.sv" % version), version,
                                                args.out / ("regs_%s_open.v" % version)))
        if run_yosys(script, args.out / ("open_%s.log" % version)) != 0:
            sys.exit("hookup proof: yosys failed on the %s block (%s)" % (version, args.out))
    old = ports(args.out / "regs_old_open.v")
    new = ports(args.out / "regs_new_open.v")
    count = write_miter(old, new, args.out / "miter.sv")
    print("hookup proof: %d next-state and output terms compared" % count)

    # Prove the miter over every state and input
    script = ("read_slang %s %s --top regs_old --top regs_new; proc; opt_clean; memory; opt_clean; "
              "expose -evert-dff regs_old regs_new; opt_clean; read_verilog -sv %s %s; hierarchy -top miter; "
              "proc; flatten; opt; sat -prove ok 1 -verify -show-ports"
              % (args.out / "regs_old.sv", args.out / "regs_new.sv", args.hookup, args.out / "miter.sv"))
    status = run_yosys(script, args.out / "proof.log")
    text = (args.out / "proof.log").read_text()
    if status == 0 and "no model found: SUCCESS" in text:
        print("hookup proof: PASS, the hook-up gives the patched register block's next state")
        return
    if "model found: FAIL" in text:
        sys.exit("hookup proof: FAIL, a state and input give another next state (%s)" % (args.out / "proof.log"))
    sys.exit("hookup proof: FAIL, the proof did not finish (%s)" % (args.out / "proof.log"))


if __name__ == "__main__":
    main()
