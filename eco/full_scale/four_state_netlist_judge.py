"""Judge the four-state run of the bench's four-state test on a gate netlist.

The four-state bench (tb/heron_four_state_tb.sv, 1.1's copy in the patched sources) prints, for each checked port,
the first time it was unknown after reset ("four-state: PORT unknown at T ns (clk edge N)"), then a summary
("four-state: N clk edges checked, M unknown samples on K of P ports") and its verdict. On the netlist some ports
may be unknown by design; the expect file lists them, a port and its reason a line. The run passes when the log
has the summary, every unknown port is listed, the bench's count of failed ports equals the number of unknown ports
seen, and every listed port was seen unknown (a listed port that stays known means the list is stale).

Run with: python3 eco/full_scale/four_state_netlist_judge.py --log RUN_LOG --expect FILE
"""
import argparse
import re
import sys


def fail(message):
    print(f"four-state netlist: FAIL {message}")
    sys.exit(1)


def read_expect(path):
    expected = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            if len(fields) != 2:
                fail(f"{path}:{number}: a port and its reason are needed: {line}")
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", fields[0]):
                fail(f"{path}:{number}: {fields[0]} is not a port name")
            expected[fields[0]] = fields[1]
    return expected


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True)
    parser.add_argument("--expect", required=True)
    args = parser.parse_args()

    expected = read_expect(args.expect)
    try:
        lines = open(args.log, errors="replace").read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.log}: {error}")
    unknown = []
    summary = None
    verdict = None
    for line in lines:
        match = re.fullmatch(r"four-state: (\S+) unknown at ([0-9.]+) ns \(clk edge (\d+)\)", line)
        if match:
            unknown.append(match.group(1))
            continue
        match = re.fullmatch(r"four-state: (\d+) clk edges checked, (\d+) unknown samples on (\d+) of (\d+) ports",
                             line)
        if match:
            summary = tuple(int(value) for value in match.groups())
        if line == "FOUR-STATE PASS":
            verdict = 0
        match = re.fullmatch(r"FOUR-STATE FAIL (\d+) unknown control outputs", line)
        if match:
            verdict = int(match.group(1))
    if summary is None or verdict is None:
        fail(f"{args.log} has no summary or no verdict: the run did not end")
    if summary[0] == 0:
        fail("no clock edge was checked")
    seen = sorted(set(unknown))
    if verdict != len(seen) or summary[2] != len(seen):
        fail(f"the bench counts {verdict} failed ports and {summary[2]} unknown ports, the log names {len(seen)}")
    for port in seen:
        status = "expected" if port in expected else "NOT EXPECTED"
        print(f"four-state netlist: {port} unknown after reset, {status}")
    unexpected = [port for port in seen if port not in expected]
    stale = [port for port in expected if port not in seen]
    print(f"four-state netlist: {summary[0]} clk edges checked, {len(seen)} of {summary[3]} ports unknown after "
          f"reset, {len(expected)} listed in {args.expect}")
    if unexpected:
        fail(f"unknown and not listed: {' '.join(unexpected)}")
    if stale:
        fail(f"listed but never unknown, so the list is stale: {' '.join(stale)}")
    print("FOUR-STATE NETLIST PASS")


if __name__ == "__main__":
    main()
