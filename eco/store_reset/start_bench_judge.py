# Heron-CEC release 1.2 start bench judge

import importlib.util
import os
import sys

# Release 1.1's judge, with its probe for a wrong ID moved off 0x4845_0003, which release 1.2 reads
path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "full_scale", "start_bench_judge.py")
spec = importlib.util.spec_from_file_location("start_bench_judge", path)
judge = importlib.util.module_from_spec(spec)
spec.loader.exec_module(judge)
old_probe = "reads 48450003, expected 48450001"
if sum(probe.count(old_probe) for probe in judge.PROBES) != 1:
    print(f"start bench: release 1.1's judge no longer has one probe with '{old_probe}'")
    sys.exit(1)
judge.PROBES = [probe.replace(old_probe, "reads 48450004, expected 48450001") for probe in judge.PROBES]

sys.exit(judge.main())
