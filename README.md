# Rangiora-PRX

Rangiora-PRX is the active-pen receive array of a large-panel touch
controller on IHP SG13G2. It takes 129 electrode words of 12 bits from the
analog front end once per sample, forms 128 differential channels, cancels
display noise in each with a 16-tap delayed-LMS filter on the panel's
common-mode signal, and demodulates every channel at four pen tones. The
1,024 I and Q sums of each pen symbol leave on a 32-bit valid/ready stream.
The block is a top, `prx_top`, holding four copies of one hardened
partition, `prx_part`, with 17 SRAMs. It runs at 133.12 MHz (protocol A) or
96 MHz (protocol B) on one layout, with a scan shift mode on `scan_clk`.

![prx_top layout](runs/prx_top.png)

The picture is drawn by `make pictures` from the final layout of run 15;
`runs/prx_part.png` shows the partition.

## Release 1.2

Release 1.2 stands on commit 661ee98. Run 15 is `make signoff` on a fresh
clone of that commit with an empty build folder, followed by `signoff run
--release` on both levels. The sign-off command gives SIGNOFF PASS for
`prx_part` and for `prx_top`, in func_a, func_b and scan_shift at the slow,
typical and fast corners, in the run and in both release runs, and every
own check of `make signoff` passes (11 of 11 steps, in 81 minutes). Commits after 661ee98 change
only documents, run records, the pending text and the pictures, which
`make pictures` drew from run 15's layout ([runs/15_release.rst](runs/15_release.rst)).

Release 1.2 recovers power and area with the function and every released
target unchanged:

- A lane writes a weight back only where its update is not 0, so the
  samples that do not adapt no longer write the weight banks
  (specification 2.4). The partition's workload power falls from 29.98 mW
  to 23.69 mW.
- The top's 1,541 rarely loaded enable registers sit behind 33 clock gates
  of their own (specification 5.5), and the clock tree balances each
  gated branch. The top's own cells fall from 21.01 mW to 11.57 mW, and its
  synthesized netlist from 12,542 to 9,683 cells.
- Tie cells are shared by up to 8 pins within 60 um, hold repair takes the
  longest delay cell, and the AFE inputs' hold margin is derived from flat
  timing (specification 5.6, [runs/14_area_power.rst](runs/14_area_power.rst)).
- The partition's outline follows the smaller placed area at 53% starting
  utilization: 1,056.00 x 1,099.98 um, and the top 4,382.40 x 1,470.42 um.

The workload power of the block is 106.31 mW, 24.6% below release 1.1's
140.92 mW. The placed block holds 93,284 cells, 5.1% fewer than release
1.1's 98,282, and still over the release's limit of 86,000 (below). Run
13 ([runs/13_baseline.rst](runs/13_baseline.rst)) measured release 1.1 by
kind of cell and group of power before any change.

Release 1.1 stays buildable: `git checkout 2df9b6a`, then `make signoff`
in a clean build folder. That commit carries the die-area goal of the
partition that release 1.1 was signed off against (at least 1,155,000
um2), so `signoff lock` reports the newer goal as changed there.

The releases are compared in the following table. Release 1.1's figures
are those of run 12 and 13, release 1.2's those of run 15.

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Placed cells, partition / top / block | 19,850 / 18,882 / 98,282 | 19,284 / 16,148 / 93,284 |
| Cells at synthesis, partition / top / block | 15,634 / 12,542 / 75,078 | 15,617 / 9,683 / 72,151 |
| Logic and registers, partition / top | 14,947 / 11,271 | 14,914 / 8,868 |
| Repair buffers, partition / top | 2,099 / 3,319 | 2,231 / 2,778 |
| Hold cells, partition / top | 1,178 / 444 | 1,150 / 845 |
| Tie cells, partition / top | 779 / 829 | 114 / 144 |
| Clock-tree cells, partition / top | 743 / 853 | 752 / 1,356 |
| Port buffers, partition / top | 104 / 1,685 | 120 / 1,685 |
| Antenna diodes and lockup latches, top | 426 / 55 | 417 / 55 |
| Workload power, block (sign-off `power_mw`) | 140.92 mW | 106.31 mW (-24.6%) |
| Partition: SRAMs / registers / clock network / combinational | 17.78 / 6.01 / 2.53 / 3.66 mW (29.98) | 11.61 / 6.02 / 2.37 / 3.69 mW (23.69) |
| Top's own cells: SRAMs / registers / clock network / combinational | 1.59 / 11.22 / 7.64 / 0.55 mW (21.01) | 1.59 / 3.86 / 5.65 / 0.47 mW (11.57) |
| Idle ratio | 5.08% | 3.66% |
| Outline, partition | 1,060.32 x 1,103.76 um, 1,170,338 um2 | 1,056.00 x 1,099.98 um, 1,161,579 um2 |
| Outline, top | 4,398.24 x 1,474.20 um, 6,483,885 um2, 2.98:1 | 4,382.40 x 1,470.42 um, 6,443,969 um2, 2.98:1 |
| Starting utilization, partition; channels | 52.96%; 38.88 um | 52.93%; 39.36 um |
| Setup, func_a, slow: functional (partition / top / flat) | +1.129 / +1.074 / +1.074 ns | +1.075 / +0.720 / +0.649 ns |
| Setup, func_a, slow: scan data (partition / top / flat) | +1.667 / +0.853 / +0.882 ns | +1.639 / +0.742 / +0.671 ns |
| Setup, func_b, slow: functional (partition / top / flat) | +4.033 / +3.475 / +3.475 ns | +3.979 / +3.432 / +3.432 ns |
| Setup, func_b, slow: scan data (partition / top / flat) | +1.667 / +1.203 / +1.134 ns | +1.639 / +0.733 / +0.661 ns |
| Hold, fast (partition / top / flat) | +0.060 / +0.050 / +0.050 ns | +0.030 / +0.070 / +0.070 ns |
| Insertion; skew across the block / in a partition (slow) | 4.775 ns; 0.642 / 0.430 ns | 4.918 ns; 0.598 / 0.392 ns |
| Clock-path transition, slow / typical / fast | 0.230 / 0.176 / 0.147 ns | 0.239 / 0.156 / 0.132 ns |
| Mux phases, slow (high / low) | 3.755 / 3.757 ns (nominal-capacitance SDF) | 3.751 / 3.761 ns |
| `core_clk_out` shortest phases, slow (high / low) | 3.902 / 3.610 ns (nominal-capacitance SDF) | 3.899 / 3.613 ns (stated minimum 3.89 / 3.60) |
| Static IR drop, partition / top | 0.065% / 0.141% | 0.083% / 0.104% |

Closed in this release:

- The clock-switch and scan simulations take each corner's SDF from the
  flow's own extraction with that corner's capacitance scale, as sign-off
  extracts it. The mux phases are 3.751 / 3.761 ns at slow and 3.755 /
  3.757 ns at fast (high / low).
- The port-model check leaves the paths of the asynchronous reset ports
  out of both sides, and still fails on its bad case.
- The run records give the worst functional and scan-data setup paths at
  slow and the worst hold path at fast of each level and flat, with their
  largest stages (`make worst-paths`, run record 15).
- The integration notes and the interface state the shortest high and low
  phase of `core_clk_out` at each corner, and the switch run fails below
  them (slow 3.89 / 3.60 ns; run 15 measures 3.899 / 3.613 ns).

Open (in `signoff/pending`):

- The placed block holds 93,284 cells (4 x 19,284 and 16,148) against the
  requirement's about 78,000 placed cells (+20%) and the release limit of
  86,000. What remains is set by the kit's fanout limit of 8, a buffer at
  every port of both levels, the clock trees and the AFE inputs' hold
  cells (specification 1.3). The kept changes and the three trials that
  did not pay are recorded in run 14.

The locked `cells` limits (34,000 and 20,000) are ceilings on growth, twice
the plan's sizes.

Weak points, found by reasoning or by the runs:

- The mux output's high phase is 3.751 ns at slow, 1 ps over the
  specification's 3.75 ns (run 15, switch simulation with the slow
  corner's extracted delays). Release 1.1 left 5 ps. The hand-placed mux
  cells are as they were; the load behind them changed with the top's
  gated tree.
- The worst clock-path transition is 0.239 ns at slow, 11 ps under the
  limit, at the root buffer of a dump register bank's tree behind its gate
  cell (release 1.1: 0.230 ns).
- The hand-off read-back differs from sign-off by 0.104 ns in func_a at
  slow (partition setup), against 0.150 ns allowed (release 1.1: 74 ps).
- The partition's hold is +0.030 ns at fast, at a `scan_in` port into its
  first register in scan_shift (release 1.1: +0.060 ns). The top's is
  +0.070 ns.
- The top's control mutant 95 survives: `tap_shift` stuck at 1 in
  `prx_line_sync.sv` shifts the tap delays once more, at step 0 of a
  delay load. A proof (`make proof-line-sync`, run record 16) shows that
  the mutant gives the same `busy`, L and valid bit in every cycle and the
  same delays whenever the unit is idle, but the status snapshot also
  copies the delays during a load, where the mutant shows a delay of 1
  that is in use neither before nor after it. `TAP_DELAY` can therefore
  show the mutant. The released bench is kept as it is, and ECO 1's bench
  kills the mutant in its `linelock` run.
- `presetn` is still asserted at any phase of pclk, so the class of
  timing-check violation that the core reset order removes can occur
  among the APB registers; the switch runs assert `presetn` three times at
  each corner and see none (specification 10.1).
- The bench's checks of the stream outputs in a core reset see a non-zero
  `res_data` cleared at 3 of the 40 resets of its `resets` run.
- Through the block's Liberty model, `afe_data` hold reads -0.863 ns at
  slow where flat timing gives +0.464 ns (release 1.1: -0.320 and +0.606
  ns). The model is pessimistic there, which the port-model check allows,
  but an integrator timing with it sees a hold miss at those ports
  (integration notes 6.4).
- Through the partition views, `scan_in` setup reads up to 1.269 ns
  optimistic against flat timing (`make boundary-slack` on run 15's
  layout); only the shift uses it, and sign-off times scan_shift flat.
- Power comes from sign-off's single workload at the typical corner, from
  a simulation without cell delays, so glitch power is left out.

The targets and the measured results are given in the following table.
Each figure names the run that gave it; run 15 is `make signoff` on a
clean checkout of commit 661ee98.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func_a (133.12 MHz), slow corner, 5% OCV | slack at least 0 | partition +1.075 ns, top +0.717 ns | run 15, sign-off |
| Setup, func_b (96 MHz), slow corner | slack at least 0 | partition +1.638 ns, top +0.730 ns | run 15, sign-off |
| Hold, all modes, slow, typical and fast | slack at least 0 | partition +0.030 ns, top +0.070 ns | run 15, sign-off |
| Setup and hold, flat across both levels, every mode and corner | slack at least 0 | setup +0.649 ns, hold +0.070 ns | run 15, flat timing |
| Clock uncertainty, OCV | 0.21 / 0.05 ns, 5% | in every SDC; sign-off sdc check passes | run 15, sign-off |
| Insertion delay, func_a and func_b | at most 5.1 ns | 4.918 ns (func_b, slow) | run 15, clock tree |
| Skew inside a partition | at most 0.6 ns | 0.392 ns | run 15, clock tree |
| Skew across the block | at most 0.8 ns | 0.598 ns | run 15, clock tree |
| Clock-path transition, every mode and corner | at most 0.25 ns | 0.239 ns at slow, 0.156 ns at typical, 0.132 ns at fast | run 15, clock slew |
| Mux output phases | at least 3.75 ns | 3.751 / 3.761 ns (slow), 3.755 / 3.757 ns (fast), high / low | run 15, switch simulation |
| `core_clk_out` phases | at least the stated minima (slow 3.89 / 3.60 ns, fast 3.80 / 3.68 ns) | 3.899 / 3.613 ns (slow), 3.813 / 3.699 ns (fast) | run 15, switch simulation |
| Reset to `res_valid` and `afe_convert` low | within 5 ns | `res_valid` 0.612 ns, `afe_convert` 0.644 ns (slow) | run 15, reset check |
| Timing checks in netlist simulations | only at listed synchronizer first stages | none other in the switch runs at slow and fast (from 50 ns), nor in the scan runs (from 10 ns) | run 15, switch and scan simulations |
| Samples | one per 256 core cycles | 256 cycles | testbench, workload run |
| CM latency | at most 9 cycles | 6 cycles (bound shown by the step test) | testbench, workload run |
| Workload power of the block | at least 10% below release 1.1's 140.92 mW | 106.31 mW (-24.6%) | run 15, sign-off |
| Idle standard-cell power | at most 15% of full load | 3.66% | run 15, idle ratio |
| Starting utilization, partition | 53% within 0.5 points | 52.93% placed, 55.03% final | run 15 |
| Outline, partition | 1,050,000 to 1,185,000 um2 | 1,056.00 x 1,099.98 um, 1,161,579 um2 | run 15 |
| Outline, top | at most 6,700,000 um2, about 3:1 | 4,382.40 x 1,470.42 um, 6,443,969 um2, 2.98:1 | run 15 |
| Channels between partitions | at most 40 um | 39.36 um | run 15 |
| Layers | signals Metal1 to Metal5, no TopMetal2 | no TopMetal2 shape in either GDS | run 15 |
| Static IR drop | 1.0% partition, 1.5% top | 0.083%, 0.104% | run 15, sign-off |
| DRC, LVS | clean | clean at both levels | run 15, sign-off |
| Size | about 78,000 placed cells; release limit 86,000 | 72,151 at synthesis; 93,284 placed (open) | run 15 |
| Hand-off read-back | sign-off's worst slacks within 2% of the period | 36 of 36, largest difference 0.119 ns (partition scan_shift, 0.800 ns allowed), 0.104 ns in func_a (0.150 ns allowed) | run 15, hand-off |
| Block model at the ports | no more optimistic than 2% of the period | 16 of 16 interfaces, at most 21 ps optimistic | run 15, port model |

## Use

The test command is `make test`, which CI runs through `.ci/run`. It runs
the reference model's self-test, the sign-off checks lock, design, bench,
coverage and mutants at both levels, the flow of both levels through
placement with the floorplan and scan checks, the equivalence of the placed
partition with the RTL, the supply grid of the routed partition, the early
sign-off checks of both levels, and every own check on its good and bad
inputs.

| Command | Result |
|---|---|
| `make test` | the landing checks above, ending with `ci: N passed, N failed` |
| `make synth` | both netlists in `build/prx_*/synth/` |
| `make layout` | both levels to GDS in `build/prx_*/final/`, with the views of each level in `build/prx_*/views/` |
| `make signoff` | `make layout`, the sign-off command on the partition and then the top, and the project's own checks |
| `make cells` | cell counts of both netlists |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, resolved SDCs and the AFE pin order of both levels in `build/handoff/`, read back against the sign-off figures |
| `make check-port-model` | the block's Liberty model against flat timing at its ports |
| `make pin-order` | the AFE pin order from the final DEF, committed as `runs/afe_pin_order.csv` |
| `make pictures` | `runs/prx_top.png` and `runs/prx_part.png` from the final layouts |
| `make check-clock-slew` | the clock-path slew at every clock pin, every mode and corner |
| `make boundary-slack` | worst slack through each group of partition pins, views against flat timing |
| `make switch-reset-reach-CORNER` | reset arrival at each flop that trips a check at a `core_rst_n` assertion in a judged switch run |
| `make census` | placed cells of each level by kind and repair rule, and hold cells by the endpoints that needed them |
| `make power-groups` | sign-off's workload power by group, register bank, clock-tree part and SRAM port |
| `make worst-paths` | the worst functional and scan-data setup paths and the worst hold path of each level and flat, with their largest stages |
| `make eco1-src` | the sources with ECO 1's patches applied, in `build/eco1/src` |
| `make eco1` | ECO 1's synthesized top and its metal-only layout in `build/prx_top_eco1`, with GDS, timing reports, views, AFE pin order and picture |
| `make eco1-equiv` | equivalence of ECO 1's synthesized top with the patched RTL |
| `make eco1-checks` | the project's own checks on ECO 1's top, in `build/checks_eco1` and `build/sim_checks_eco1` |
| `make eco1-handoff` | ECO 1's hand-off set in `build/handoff_eco1`, read back against `signoff/prx_top_eco1.toml`'s run |
| `make eco1-bench` | every run of ECO 1's bench on the patched copy, in the simulator |
| `make eco1-bench-verilator` | the same runs in Verilator, with the time of each and of all |
| `make eco1-bench-cases` | ECO 1's bench on bad inputs: `commands` must fail on the released RTL and `linelock` on mutant 95 |
| `make proof-line-sync` | proof that the line unit and its control mutant 95 give the same outputs wherever the block reads them while the unit is idle |
| `make proof-line-sync-status` | the counterexample of mutant 95 at the status snapshot, which copies the delays during a load |

The project needs these tools on the machine: the sign-off command
`signoff`, which is the project's sign-off (only SIGNOFF PASS is signed
off); the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst); and Verilator, OpenROAD, OpenSTA,
KLayout, SymbiYosys with Yosys, its slang front end and Yices for the
proofs, and, for the pictures, ImageMagick. The IHP SG13G2 kit is read from `$PDK_ROOT`. `build/` may be a
link to a folder outside the checkout.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog RTL: `part/`, `top/` and the wrappers in `common/` |
| `model/` | bit-exact reference model and its self-test |
| `tb/` | self-checking top-level testbench and its test plan |
| `tests/` | clock-switch, scan, four-state and power simulations, formal proofs, and the cases of the own checks |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, grid, placement, clock, route and ECO scripts of each level |
| `scripts/` | floorplan, timing and layout checks, CI and sign-off steps |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `eco/` | patches and make rules of each engineering change on the released layout |
| `runs/` | the table of runs and a record of each run that decided something |
