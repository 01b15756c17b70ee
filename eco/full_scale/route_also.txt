# Held nets that sign-off's routing check named against a routed net, on the build of a7577e9 (final database sha1
# 040981521fd0): the router does not check corner spacing or end-of-line rules between its wires and held ones.
# eco-route routes them again from the first round.
# Corner Spacing/M2 with _046679_ at 145.525 115.119 um
_046680_
# Corner Spacing/M3 with _027747_ at 248.823 81.590 um
_028040_
# Lef58EolKeepOut/M3 and Lef58SpacingEndOfLine/M3 with net380 at 152.145 105.883 um
_072741_
