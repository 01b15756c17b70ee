# Release 1.2 against release 1.1's bench
#
# Columns: the tests a rule holds in (* for all), how often it shows in each, and a Python pattern that the whole
# ERROR line must match. The bench copy runs every test to its end and prints every error, so the counts are exact:
# an ERROR line that no rule matches fails the run, and so does a rule seen more or less often than it says.

# ID in every test's first read
# Release 1.2 reads ID 0x4845_0003, and release 1.1's bench expects 0x4845_0002 right after reset in every test.
*          1  ERROR \[cycle \d+\] ID right after reset: 0000 reads 48450003, expected 48450002

# ID at the register test's end
# The same difference, read again as the register test's last check.
registers  1  ERROR \[cycle \d+\] ID at the end: 0000 reads 48450003, expected 48450002

# ID read during a core reset
# The reset test reads ID while rst_n is low, which answers OKAY from the register block with the new value.
reset      1  ERROR \[cycle \d+\] read of 0000 in rst_n: response 0 data 48450003, expected 0 and 48450002
