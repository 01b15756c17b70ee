# Start bench copy and verdicts

import argparse
import os
import re
import sys

UNEXPECTED_SHOWN = 5

# Bench copy
# Each old text must show exactly once in the bench, whitespace and all, so that a changed bench stops the copy
# instead of slipping through it unchanged.
COPY_CHANGES = [
    ("every error line",
     """    task automatic report_error(input string message);
        error_count = error_count + 1;
        if (error_count <= 20) begin
            $display("ERROR [cycle %0d] %s", cycle, message);
        end
    endtask
""",
     """    task automatic report_error(input string message);
        error_count = error_count + 1;
        $display("ERROR [cycle %0d] %s", cycle, message);
    endtask
"""),
    ("no stop at a step's check",
     """    task automatic check_errors(input string step);
        if (error_count != 0) begin
            fail($sformatf("%0d errors by %s", error_count, step));
        end
    endtask
""",
     """    task automatic check_errors(input string step);
        if (error_count != 0) begin
            $display("BENCH GOES ON %0d errors by %s", error_count, step);
        end
    endtask
"""),
    ("stop at the test's end",
     """        check_errors(test_name);
        $display("BENCH PASS");
""",
     """        if (error_count != 0) begin
            fail($sformatf("%0d errors by %s", error_count, test_name));
        end
        $display("BENCH PASS");
"""),
]
CHECK_CALL = re.compile(r"^\s*check_errors\(", re.MULTILINE)

# Log lines
NOTE = re.compile(r"- ")
ERROR = re.compile(r"ERROR \[cycle (\d+)\] (.+)")
GOES_ON = re.compile(r"BENCH GOES ON (\d+) errors by (.+)")
COUNT_FAIL = re.compile(r"BENCH FAIL (\d+) errors by (.+)")
OTHER_FAIL = re.compile(r"BENCH FAIL (.+)")
SIMULATOR = re.compile(r"(\[\d+\] )?%(Error|Fatal|Warning)|Aborting|terminate called|Segmentation|core dumped")

# The bench's fail task ends a run with $fatal, which Verilator follows with these lines.
FATAL_TRAILER = [
    re.compile(r"\[\d+\] %Fatal: \S*heron_cec_tb\.sv:\d+: Assertion failed in \S+"),
    re.compile(r"%Error: \S*heron_cec_tb\.sv:\d+: Verilog \$stop"),
    re.compile(r"Aborting\.\.\."),
]
FATAL_STATUS = 1

# Lines no precise rule matches
PROBES = [
    "ERROR [cycle 1] word 0 of segment 0 differs",
    "ERROR [cycle 1] read of 0010: response 3, expected 0",
    "ERROR [cycle 1]  read of 0038: response 0, expected 3",
    "ERROR [cycle 1] CONFIG reset value: 0004 reads 00000000, expected 00000023",
    "ERROR [cycle 1] ID right after reset: 0000 reads 48450003, expected 48450001",
]


def copy_bench(source, output):
    text = open(source, encoding="utf-8").read()
    for name, old, new in COPY_CHANGES:
        found = text.count(old)
        if found != 1:
            print("start bench: %s: the text for '%s' shows %d times, not once; the bench no longer has the form "
                  "the copy expects" % (source, name, found))
            return 1
        text = text.replace(old, new)
        print("start bench: bench copy: %s" % name)

    # Changed copy
    leftovers = [("a shown-error limit", len(re.findall(r"error_count\s*<=?\s*\d", text)), 0),
                 ("an error count that stops a step", len(re.findall(r'fail\(\$sformatf\("%0d errors by', text)), 1),
                 ("$fatal", text.count("$fatal"), 1)]
    for what, found, allowed in leftovers:
        if found != allowed:
            print("start bench: the copy of %s holds %d of %s, not %d" % (source, found, what, allowed))
            return 1
    steps = len(CHECK_CALL.findall(text))
    if steps == 0:
        print("start bench: the copy of %s calls check_errors nowhere" % source)
        return 1
    with open(output, "w", encoding="utf-8") as handle:
        handle.write(text)
    print("start bench: bench copy %s goes on past errors at %d step checks and stops only at the test's end"
          % (output, steps))
    return 0


class Rule:
    def __init__(self, number, tests, count, text, scope):
        self.number = number
        self.tests = tests
        self.scope = scope
        self.count = count
        self.text = text
        self.pattern = re.compile(text)
        self.seen = {}

    def applies(self, test):
        return test in self.tests

    def describe(self):
        return "line %d (%s, %d a test): %s" % (self.number, self.scope, self.count, self.text)


def read_rules(path, tests):
    rules = []
    problems = []
    for number, raw in enumerate(open(path, encoding="utf-8").read().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) != 3 or not fields[1].isdigit() or int(fields[1]) < 1:
            problems.append("line %d is not 'tests count pattern': %s" % (number, raw))
            continue
        scope = set(tests) if fields[0] == "*" else set(fields[0].split(","))
        unknown = scope - set(tests)
        if unknown:
            problems.append("line %d names tests that design.json does not list: %s"
                            % (number, ", ".join(sorted(unknown))))
            continue
        if not fields[2].startswith("ERROR "):
            problems.append("line %d does not describe an ERROR line: %s" % (number, fields[2]))
            continue
        try:
            rule = Rule(number, scope, int(fields[1]), fields[2], "every test" if fields[0] == "*" else fields[0])
        except re.error as error:
            problems.append("line %d has a pattern that does not compile: %s" % (number, error))
            continue
        loose = [probe for probe in PROBES if rule.pattern.fullmatch(probe)]
        if loose:
            problems.append("line %d matches lines that no expected difference can be: %s" % (number, loose[0]))
            continue
        rules.append(rule)
    return rules, problems


class Verdict:
    def __init__(self, test):
        self.test = test
        self.kind = "FAIL"
        self.seconds = None
        self.status = None
        self.reason = ""
        self.expected = []
        self.unexpected = []


def judge_run(test, folder, rules, require_seen):
    verdict = Verdict(test)
    log_path = os.path.join(folder, test + ".log")
    status_path = os.path.join(folder, test + ".status")
    if not os.path.exists(log_path) or not os.path.exists(status_path):
        verdict.reason = "not run: no log or status in %s" % folder
        return verdict
    fields = open(status_path).read().split()
    if len(fields) != 2 or not all(field.lstrip("-").isdigit() for field in fields):
        verdict.reason = "status file unreadable: %s" % status_path
        return verdict
    verdict.status = int(fields[0])
    verdict.seconds = int(fields[1]) / 1000.0
    if verdict.status in (124, 137):
        verdict.reason = "timed out or killed (exit status %d)" % verdict.status
        return verdict

    # Log lines by kind
    lines = [line for line in open(log_path, encoding="utf-8", errors="replace").read().splitlines()
             if not NOTE.match(line)]
    errors = []
    steps = []
    fails = []
    simulator = []
    unparsed = []
    for index, line in enumerate(lines):
        if ERROR.fullmatch(line):
            errors.append(line)
        elif GOES_ON.fullmatch(line):
            steps.append((len(errors), line))
        elif OTHER_FAIL.fullmatch(line):
            fails.append((index, line))
        elif SIMULATOR.match(line):
            simulator.append((index, line))
        elif line.startswith("ERROR") or (line.startswith("BENCH") and line != "BENCH PASS"):
            unparsed.append(line)
    last = lines[-1] if lines else ""

    if unparsed:
        verdict.reason = "lines the judge cannot parse"
        verdict.unexpected = unparsed
        return verdict

    # A clean run
    if not errors and not steps and not fails and not simulator:
        if verdict.status == 0 and last == "BENCH PASS":
            verdict.kind = "PASS"
        elif verdict.status == 0:
            verdict.reason = "ended without a verdict; last line: %s" % (last or "(empty log)")
        else:
            verdict.reason = "crashed (exit status %d) without a bench message; last line: %s" % (verdict.status,
                                                                                                  last or "(empty log)")
        return verdict

    # One BENCH FAIL and the bench's stop
    if len(fails) != 1:
        verdict.reason = "errors or simulator messages with %d BENCH FAIL lines" % len(fails)
        verdict.unexpected = [line for _, line in fails] + [line for _, line in simulator]
        return verdict
    fail_index, fail_line = fails[0]
    trailer = lines[fail_index + 1:]
    trailer_known = len(trailer) == len(FATAL_TRAILER) and all(
        pattern.fullmatch(line) for pattern, line in zip(FATAL_TRAILER, trailer))
    if verdict.status != FATAL_STATUS or not trailer_known or any(index < fail_index for index, _ in simulator):
        verdict.reason = "BENCH FAIL without the bench's own stop (exit status %d)" % verdict.status
        verdict.unexpected = [fail_line] + [line for _, line in simulator]
        return verdict

    # Error lines against the rules
    counts = {rule.number: 0 for rule in rules}
    for line in errors:
        rule = next((rule for rule in rules if rule.applies(test) and rule.pattern.fullmatch(line)), None)
        if rule is None:
            verdict.unexpected.append(line)
        elif counts[rule.number] >= rule.count:
            verdict.unexpected.append("%s  (beyond the %d that line %d allows)" % (line, rule.count, rule.number))
        else:
            counts[rule.number] += 1
            verdict.expected.append(line)
    for rule in rules:
        if rule.applies(test):
            rule.seen[test] = counts[rule.number]
            if require_seen and counts[rule.number] < rule.count:
                verdict.unexpected.append("NOT SEEN %d of %d times: line %d, %s" % (
                    counts[rule.number], rule.count, rule.number, rule.text))

    # The copy prints every error, so each count must match the ERROR lines printed by then.
    for printed, line in steps:
        if int(GOES_ON.fullmatch(line).group(1)) != printed:
            verdict.unexpected.insert(0, "%s  (%d ERROR lines before it)" % (line, printed))

    # Only the count at the test's own end shows that the whole test ran.
    counted = COUNT_FAIL.fullmatch(fail_line)
    if not counted or counted.group(2) != test:
        verdict.unexpected.insert(0, "%s  (stopped before the test's end)" % fail_line)
        verdict.reason = "stopped before its end"
        return verdict
    if int(counted.group(1)) != len(errors):
        verdict.unexpected.insert(0, "%s  (%d ERROR lines in the log)" % (fail_line, len(errors)))
    if verdict.unexpected:
        verdict.reason = "lines that no rule expects, or rules not seen"
        return verdict
    verdict.kind = "EXPECTED"
    verdict.reason = "ran to its end past %d step checks with only expected differences" % len(steps)
    return verdict


def judge(args):
    rules, problems = read_rules(args.expect, args.tests)
    for problem in problems:
        print("start bench: %s: %s" % (args.expect, problem))
    if problems:
        print("START BENCH FAIL: the expect file has lines that cannot be used")
        return 1
    print("start bench: %d rules in %s, require-seen %s" % (len(rules), args.expect, args.require_seen))
    if args.check_expect:
        return 0
    if not args.runs:
        print("START BENCH FAIL: no runs folder given")
        return 1

    # Verdicts test by test
    verdicts = []
    for test in args.tests:
        verdict = judge_run(test, args.runs, rules, args.require_seen == "yes")
        verdicts.append(verdict)
        took = "in %.1f s" % verdict.seconds if verdict.seconds is not None else "without a run"
        reason = ", " + verdict.reason if verdict.reason else ""
        print("start bench: test=%s %s %s%s" % (test, verdict.kind, took, reason))
        for line in verdict.expected:
            print("    expected    %s" % line)
        for line in verdict.unexpected[:UNEXPECTED_SHOWN]:
            print("    UNEXPECTED  %s" % line)
        if len(verdict.unexpected) > UNEXPECTED_SHOWN:
            print("    and %d more in %s" % (len(verdict.unexpected) - UNEXPECTED_SHOWN,
                                          os.path.join(args.runs, test + ".log")))

    # Rules whose difference did not show
    missing = []
    for rule in rules:
        short = [test for test in args.tests if test in rule.tests and rule.seen.get(test, 0) < rule.count]
        if short:
            missing.append("%s; short in %d of %d tests: %s" % (rule.describe(), len(short), len(rule.tests),
                                                               " ".join(short)))
    for line in missing:
        print("start bench: %s %s" % ("NOT SEEN" if args.require_seen == "yes" else "not seen (allowed)", line))

    # Totals and verdict
    kinds = [verdict.kind for verdict in verdicts]
    failed = kinds.count("FAIL") + (len(missing) if args.require_seen == "yes" else 0)
    print("start bench: %d tests: %d passed, %d with expected differences only, %d failed" % (
        len(kinds), kinds.count("PASS"), kinds.count("EXPECTED"), kinds.count("FAIL")))
    total = sum(verdict.seconds or 0.0 for verdict in verdicts)
    print("start bench: %.1f s of simulation in all" % total)
    if failed:
        print("START BENCH FAIL")
        return 1
    print("START BENCH PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Copy the start bench to go on past errors, or judge its runs")
    parser.add_argument("--copy-bench", nargs=2, metavar=("SOURCE", "OUTPUT"),
                        help="write a copy of the bench that runs every test to its end")
    parser.add_argument("--expect", help="expected-difference rules")
    parser.add_argument("--tests", nargs="+", help="every test that design.json lists")
    parser.add_argument("--runs", help="folder with a .log and a .status for each test")
    parser.add_argument("--require-seen", choices=("yes", "no"), default="yes",
                        help="fail when a rule's difference does not show as often as it says")
    parser.add_argument("--check-expect", action="store_true", help="only read the rules")
    args = parser.parse_args()
    if args.copy_bench:
        return copy_bench(*args.copy_bench)
    if not args.expect or not args.tests:
        parser.error("--expect and --tests are needed to judge")
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
