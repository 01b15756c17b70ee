# Heron-CEC

Heron-CEC is the uplink SRS channel-estimate compressor of a massive-MIMO fronthaul gateway. It takes comb-2 SRS
bins of a 64-antenna radio on a 128-bit AXI4-Stream, removes the base sequence, turns each 8-PRB antenna segment
into 64 delay taps with a four-lane IDFT, cuts a four-tap window for each of up to eight cyclic-shift users, and
streams the windows in block floating point (7-bit I/Q with a shared exponent) to the beamforming weight engine. A
tracker moves each user's window to the power peak of the previous symbol. The block, `heron_cec`, is hardened flat
in ASAP7 at 1.125 GHz (889 ps, SS, 0.63 V, 100 C) with ten SRAM macros.

![Placed layout](runs/heron_cec_placed.png)

## Targets

Figures come from the runs named, at the commit given. A dash means not measured yet.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Symbol cycles (full band, 35 segments) | at most 35,840 | 35,840 | bench `test=workload` | `cb66f77` |
| Latency, first grid read to last tap-buffer write | at most 64, fixed | 57, spread 0 | bench `test=workload` | `cb66f77` |
| Setup slack at SS, placed, 889 ps, ideal clocks | within 5% of the period (-44 ps) | +7.9 ps, TNS 0 | `runs/placement_889.rst` | `cb66f77` |
| Hold at FF, placed, ideal clocks | 0 | -7.5 ps (repaired after the tree) | `runs/placement_889.rst` | `cb66f77` |
| Utilization (cells, taps, macros over the core) | 47% | 44.1% at placement, 278.5 x 232.2 um core | `runs/placement_889.rst` | `cb66f77` |
| SLVT share of cells | at most 25% | 10.1% at placement | `runs/placement_889.rst` | `cb66f77` |
| Placed cells | planned 50,000, corrected to about 95,000 | 83,758 before the tree | `runs/placement_889.rst` | `cb66f77` |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `signoff run --only ...,mutants` | `cb66f77` |
| Coverage (lines, branches) | 90% | passed | `signoff run --only coverage` | `cb66f77` |
| Setup and hold after the clock tree, propagated clocks | 0 | WNS -8.6 ps, TNS -234 ps (71 input-port paths), hold +11.3 ps at FF | `runs/clock_tree_trunk.rst` | `a6b25fc` |
| Setup and hold at global route, M2-M7 overflow | 0, 0 | WNS +12.0 ps, hold +10.6 ps at FF, overflow 0, 97,285 cells | `runs/global_route_first.rst` | `6cfc5c7` |
| Clock insertion, skew (SS and FF) | 350 ps, 80 ps | SS 409.8 and 87.2 ps (missed), FF 293.7 and 76.2 ps (met), before routing | `runs/clock_tree_trunk.rst` | `a6b25fc` |
| Scan chains, shift simulation | 16 chains, every flop | 16 chains, 16,194 SDFH flops, all shift at the stitched length | `runs/scan_shift.rst` | `cb66f77` |
| Static IR drop | 3% per rail | not measured | | |
| Central network: setup slack, M2-M7 overflow | positive, zero | +54.5 ps and 0 at global route, no exception through it (`make check-central-network`) | `runs/global_route_first.rst` | `6cfc5c7` |
| Sign-off at SS, TT and FF, func and shift | SIGNOFF PASS | lock, design, bench, mutants and coverage pass; the rest needs a routed database | | |

## Status

The block is not signed off. The figures above come from the commits named; `signoff/pending` lists every open
sign-off item with its reason.

- Closed: the specification (`doc/specification.rst`), the interface (`doc/interface.rst`) and the review table
  (`doc/design_review.rst`); the bit-exact reference model and its vectors; the full RTL with LANES = 4 and all ten
  macros; the top-level testbench, whose ten runs pass in Verilator and under `signoff run --only
  lock,design,bench,mutants,coverage`; placement at 889 ps with scan flops, clock gates, OCV and uncertainty,
  within 5% of the period at SS.
- Open: the clock tree (a placed trunk, missing the insertion and skew limits by 60 ps and 7 ps at SS), detailed
  routing, GDS, the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC), a whole sign-off run, IR drop, the
  central network and the scan shift simulation on the routed database, and RTL freeze. The planned size was corrected from
  50,000 to about 95,000 placed cells after the first synthesis (specification, Size).

## Known weaknesses

- The mutant check catches 26 of 30 in the draw over all modules, exactly the bar. Of the four survivors, three
  only force a clock gate open or delay an internal handshake by a cycle, and one saturates a cycle counter after
  2^32 cycles; no port shows them. The prover could not judge them, because the twiddle tables read as ROM cells.
- The bench's clock half-period rounds to whole picoseconds, so it runs at 0.890 ns rather than 0.889 ns.
- No bench case drives a quantizer exponent of 6 or 7 through the RTL; the 48-bin input keeps taps under about
  2,200. The model's width check sweeps every 13-bit value.
- The tracker (18,800 cells) and the IDFT (27,200) are far above the plan's estimates; the tracker's register
  files pay a multiplexer per bit because ASAP7 has no enable flip-flop.
- Hold repair after the first tree added about 10,000 buffers, mostly on scan links at the 15 ps margin; after
  the trunk it added 1,938.
- Utilization is 44.1% at placement and 46.1% at global route against the 47% target; the outline is fixed from
  the routed area at RTL freeze.
- The four-state Icarus run (`make bench-icarus`) covers only the register run.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, checks the committed bench vectors, shows the bench failing against the
platform's OR-writing SRAM models, runs `signoff run signoff/heron_cec.toml --only lock,design,bench,mutants`,
takes the flow through detailed placement with its floorplan, scan and constraint checks (each also shown failing
on a damaged copy), runs `signoff run --early` on the placed database, and shows the clock-tree check failing on
the untreed placement, and runs the scan shift simulation on the placed netlist.

| Command | What it does |
|---|---|
| `make bench` | the ten testbench runs in Verilator with overwrite SRAM models |
| `make bench-icarus` | a four-state Icarus run from unknown start states |
| `make place` | synthesis, floorplan, power grid, scan, placement (in `build/flow`) |
| `make scan-sim` | shift pseudo-random bits through all 16 scan chains of the placed netlist |
| `make signoff` | every result from a clean checkout, then the sign-off command |

Make `build/` a link to a cache folder before long runs. Each flow stage is keyed on the content of its inputs.

## Tools

The project needs `signoff` (the sign-off command; only its SIGNOFF PASS signs the block off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout and Python 3 with NumPy.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and reset registers behind wrappers |
| `tb/` | the top-level testbench, overwrite SRAM models and the clock-gate model for the project's own runs |
| `model/` | the reference model and the generator of `tests/cases/` |
| `flow/` | ORFS configuration, SDC files by mode, floorplan, power-grid, scan and check scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | the run table and a record of each run that decided something |
