# Ports that the four-state run on release 1.1's gate netlist finds unknown after reset, each with its reason.
# The RTL ties scan_out low; the netlist drives it from each chain's last flop. Scan flops carry no reset, and in
# function mode (scan_en low) each chain's last flop is a datapath register that the run never loads with known
# data, so scan_out stays unknown. It carries meaning in shift mode only.
scan_out  each chain's last flop drives it in the netlist, and chain flops have no reset
