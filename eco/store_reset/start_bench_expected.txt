# Release 1.2 against the start bench
#
# Columns: the tests a rule holds in (* for all), how often it shows in each, and a Python pattern that the whole
# ERROR line must match. The bench copy runs every test to its end and prints every error, so the counts are exact:
# an ERROR line that no rule matches fails the run, and so does a rule seen more or less often than it says (less
# is allowed only with START_BENCH_REQUIRE_SEEN=no). Each test must end on "BENCH FAIL N errors by TEST" with N the
# number of its ERROR lines: 4 in registers, 1 in every other test.

# ID in every test's first read
# Release 1.2 reads ID 0x4845_0003, and the start bench expects 0x4845_0001 right after reset in every test.
*          1  ERROR \[cycle \d+\] ID right after reset: 0000 reads 48450003, expected 48450001

# FULL_SCALE at 0x034, read and write
# The start bench lists 0x034 as unmapped and wants DECERR (3) for a read and a write. From release 1.1 on it is
# the read-only FULL_SCALE register: the read answers OKAY (0), and the write answers OKAY and changes nothing.
# The bench pads "read" to the width of "write", so the read's line has two spaces after the cycle.
registers  1  ERROR \[cycle \d+\]  read of 0034: response 0, expected 3
registers  1  ERROR \[cycle \d+\] write of 0034: response 0, expected 3

# ID at the register test's end
# The same ID difference, read again as the register test's last check.
registers  1  ERROR \[cycle \d+\] ID at the end: 0000 reads 48450003, expected 48450001
