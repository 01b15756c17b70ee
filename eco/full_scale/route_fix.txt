# Nets routed again in a second pass on the routed database, every other wire held (eco-route-fix). Sign-off's
# routing check on the build of 8441d0c with route_also.txt (final database sha1 1eaf519f75e5) named one error
# between a held net and a routed one, which the router does not check against held wires:
# Corner Spacing/M3, _007652_ (held) and eco_net__332_ (routed) at 255.051 86.867 um
_007652_
eco_net__332_
