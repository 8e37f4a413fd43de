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

The picture is drawn by `make pictures` from the final layout of the
release 1.3 base in run 19; `runs/prx_part.png` shows the partition.

## Release 1.3

Release 1.3 stands on commit b760cc9. Run 19 is `make signoff` on a fresh
clone of that commit with an empty build folder, followed by `signoff run
--release` on `prx_part`, `prx_top` and `prx_top_eco1`. The sign-off command gives SIGNOFF PASS for all three, in func_a, func_b
and scan_shift at the slow, typical and fast corners, in the run and in
the release runs, and every step of `make signoff` passes (21 of 21, in 106
minutes).
Commits after b760cc9 change only documents, run records, the pending text,
the pictures (drawn from run 19's base layout) and the floorplan check's
rule for spare registers, which CI runs on placed layouts and `make
signoff` does not ([runs/19_release.rst](runs/19_release.rst)).

The release has two layouts of the top on one partition:

- **The base** is release 1.2 with spare cells in both levels, so that a
  later change of function needs new metal alone (specification 11.1).
  Each level holds 9 groups of 18 spares (registers with reset, NAND, NOR,
  AND-OR, OR-AND, mux, XOR, inverters, a buffer, a delay cell and a clock
  gate) over the logic of its units, each partition copy its own. Their
  inputs are tied through shared tie cells, repair leaves them alone, and
  their registers' clock pins are tied until an ECO joins them to a leaf
  of their domain's tree. RTL, bench and constraints are release 1.2's
  ([runs/17_base.rst](runs/17_base.rst)).
- **ECO 1** adds `IRQ_STATUS.REFUSED` and its enable (interface 3) on that
  base in metal only. `make eco1` applies the patches of `eco/eco1` to a
  copy of the sources and runs the top's metal ECO stage, which finds the
  base's signals by function, maps the logic onto 13 spares near the APB
  logic and routes again only the nets it touches. No cell is added,
  removed, moved or resized, and 41 nets are rerouted against the plan's
  bound of 48 ([runs/18_eco1.rst](runs/18_eco1.rst)). Its own sign-off
  configuration, `signoff/prx_top_eco1.toml`, holds the locked limits of
  the top and a `[frozen]` table on the base's final layout.

Release 1.2 stays buildable: `git checkout 661ee98`, then `make signoff` in
a clean build folder. Release 1.1 is built in the same way from 2df9b6a.

The releases are compared in the following table. Release 1.2's figures
are those of run 15, the base's and ECO 1's those of run 19 and of the
working build (runs 17 and 18), whose final layouts are byte-identical to
run 19's.

| Figure | Release 1.2 | 1.3 base | 1.3 base with ECO 1 |
|---|---|---|---|
| Placed cells, partition / top | 19,284 / 16,148 | 19,925 / 16,543 | 19,925 / 16,543 |
| Placed cells, block, with / without spares | 93,284 | 96,243 / 95,171 | 96,243 / 95,171 |
| Spare cells and their ties, partition / top | none | 214 / 216 | 214 / 216, 13 of them used |
| Cells at synthesis, partition / top | 15,617 / 9,683 | 15,617 / 9,694 | 15,617 / 9,733 |
| Repair buffers, partition / top | 2,231 / 2,778 | 2,353 / 2,788 | as the base |
| Hold cells, partition / top | 1,150 / 845 | 1,249 / 860 | as the base |
| Clock-tree cells, partition / top | 752 / 1,356 | 759 / 1,464 | as the base |
| Workload power, block | 106.31 mW | 108.56 mW | 108.57 mW |
| Partition: SRAMs / registers / clock / combinational | 11.61 / 6.02 / 2.37 / 3.69 mW | 11.61 / 6.00 / 2.77 / 3.74 mW | as the base |
| Top's own cells: SRAMs / registers / clock / combinational | 1.59 / 3.86 / 5.65 / 0.47 mW | 1.59 / 3.88 / 6.17 / 0.48 mW | 1.59 / 3.88 / 6.17 / 0.48 mW |
| Setup func_a slow, functional (partition / top / flat) | +1.075 / +0.720 / +0.649 ns | +1.028 / +0.657 / +0.647 ns | top +0.656, flat +0.645 ns |
| Setup func_a slow, scan data (partition / top / flat) | +1.639 / +0.742 / +0.671 ns | +1.447 / +0.617 / +0.638 ns | top +0.616, flat +0.637 ns |
| Setup func_b slow, functional / scan data (top) | +3.432 / +0.733 ns | +3.385 / +0.958 ns | +3.385 / +0.953 ns |
| Hold, fast (partition / top / flat) | +0.030 / +0.070 / +0.070 ns | +0.068 / +0.098 / +0.071 ns | top +0.098 ns, flat +0.071 ns |
| Insertion; skew block / partition (slow) | 4.918; 0.598 / 0.392 ns | 4.750; 0.488 / 0.277 ns | 4.751; 0.487 / 0.277 ns |
| Clock-path transition, slow / typical / fast | 0.239 / 0.156 / 0.132 ns | 0.204 / 0.133 / 0.113 ns | 0.204 / 0.133 / 0.113 ns |
| Mux phases, slow / typical / fast (high / low) | 3.751 / 3.761, 3.752 / 3.760, 3.755 / 3.757 ns | 3.754 / 3.758 ns at each | 3.756 / 3.756 ns (slow), 3.755 / 3.757 ns (fast); typical not run |
| `core_clk_out` shortest phases, slow (high / low) | 3.899 / 3.613 ns | 3.894 / 3.618 ns | 3.896 / 3.616 ns |
| Static IR drop, partition / top | 0.083% / 0.104% | 0.075% / 0.119% | 0.075% / 0.119% |
| Spares used, nets rerouted, masks changed | | | 13 spares; 41 nets (13 new); Metal1 to Metal5 and Via1 to Via4 |

Closed in this release:

- Spare cells in both levels, sized and spread by a stated rule
  (specification 11.1), counted as their own kind by `make census`.
- ECO 1 in metal only, signed off with its own configuration, frozen
  table and targets, and with every own check of `make signoff` run on its
  top and its hand-off views read back.
- R-12: mutant 95 is settled. A proof on the open prover shows where the
  line unit and the mutant agree, and its counterexample shows the status
  snapshot reading the delays during a load. ECO 1's bench kills the
  mutant in its `linelock` run ([runs/16_mutant_95.rst](runs/16_mutant_95.rst)).
- R-13: the partition's hold is +0.068 ns (release 1.2: +0.030 ns) and the
  worst clock-path transition 0.204 ns at slow (release 1.2: 0.239 ns).
  The new placement first gave 0.313 ns, and three settings of the top's
  clock stage mend it (run 17b).

Open (in `signoff/pending`):

- R-11, the mux phase margin: the switch simulation measures 3.754 / 3.758
  ns at every corner, 4 ps over the 3.75 ns limit against the 5 ps that
  the release asks (release 1.2: 1 ps at slow). The timing arcs give
  paths that differ by 0.4 ps at slow, and the simulation's rounding of
  each SDF arc to whole picoseconds takes 2 ps. Three layouts that aimed
  at the last picosecond each broke another margin (run 17c).
- The placed size: 96,243 cells with the spares and 95,171 without, against
  the requirement's about 78,000 placed cells and the release limit of
  86,000. At synthesis the block holds 72,162 cells. The spares add 1.1%
  by design, and the new placement 2% more (run 17d).

Weak points, found by reasoning, probes or the runs:

- ECO 1's wires use Metal5 for jogs, so Metal5, which also carries the
  top's supply straps, is among the changed masks, though no supply shape
  changes. The router takes Metal5 even where the ECO's guides end at
  Metal4 (run 18c).
- A write whose setup phase falls on the first rising pclk edge after
  `presetn` is released takes a wait state, loses `PSLVERR` and is stored
  even where the field rules refuse it. A master that leaves reset with
  `presetn` never does this, as the integration notes require, but the
  released RTL does not guard it (design review DR-18).
- The top's mutation runs leave control survivors 96 (`setup` held at 1
  in the `prdata` logic, visible as `PSLVERR` and `PRDATA` changing after
  an access, which the bench does not check) and 102 (a case match of the
  sequencer's `stop_pending`), and survivors 15, 17, 18 and 20 of all
  mutants, in the base and with ECO 1.
- The two registers of ECO 1 are in no scan chain, and the priority of
  its set over its clear cannot be shown at the ports, since the two never
  meet in one cycle there; equivalence shows it.
- The hand-off read-back differs from sign-off by 0.092 ns in
  func_a at slow, against 0.150 ns allowed.
- `presetn` is still asserted at any phase of pclk (specification 10.1).
- Through the block's Liberty model, `afe_data` hold reads pessimistic
  against flat timing (integration notes 6.4), and through the partition
  views `scan_in` setup reads optimistic, which only the shift uses.
- Power comes from sign-off's single workload at the typical corner, from
  a simulation without cell delays, so glitch power is left out.

The targets and the measured results are given in the following table.
Each figure names the run that gave it.

| Target | Specification | Measured, base | Measured, ECO 1 | Run |
|---|---|---|---|---|
| Setup, func_a (133.12 MHz), slow, 5% OCV | slack at least 0 | partition +1.028 ns, top +0.617 ns | top +0.616 ns | run 19, sign-off |
| Setup, func_b (96 MHz), slow | slack at least 0 | partition +1.446 ns, top +0.955 ns | top +0.950 ns | run 19, sign-off |
| Hold, all modes and corners | slack at least 0 | partition +0.068 ns, top +0.098 ns | top +0.098 ns | run 19, sign-off |
| Flat setup and hold, every mode and corner | slack at least 0 | setup +0.638 ns, hold +0.071 ns | setup +0.637 ns, hold +0.071 ns | run 19, flat timing |
| Insertion delay | at most 5.1 ns | 4.750 ns (func_b, slow) | 4.751 ns | run 19, clock tree |
| Skew in a partition / across the block | at most 0.6 / 0.8 ns | 0.277 / 0.488 ns | 0.277 / 0.487 ns | run 19, clock tree |
| Clock-path transition | at most 0.25 ns | 0.204 ns (slow) | 0.204 ns (slow) | run 19, clock slew |
| Mux output phases | at least 3.75 ns, 5 ps kept | 3.754 / 3.758 ns at each corner (open) | 3.756 / 3.756 ns (slow), 3.755 / 3.757 ns (fast) | run 19, switch simulation |
| `core_clk_out` phases | stated minima (slow 3.89 / 3.60 ns) | 3.894 / 3.618 ns (slow) | 3.896 / 3.616 ns (slow) | run 19, switch simulation |
| Reset to `res_valid` and `afe_convert` low | within 5 ns | `res_valid` 0.643 ns, `afe_convert` 0.818 ns (slow) | `res_valid` 0.644 ns, `afe_convert` 0.818 ns (slow) | run 19, reset check |
| Timing checks in netlist simulations | only at listed first stages | none other in the switch runs at slow and fast (from 50 ns), nor in the scan runs (from 10 ns) | none other at slow and fast (from 50 ns) | run 19, switch and scan simulations |
| Workload power | at most release 1.2's figure plus noise | 108.56 mW (+2.1%) | 108.57 mW | run 19, sign-off |
| Idle standard-cell power | at most 15% of full load | 3.55% | 3.56% | run 19, idle ratio |
| Cells added, removed, moved, resized by the ECO | 0 | | 0, 0, 0, 0 | run 19, sign-off frozen |
| Nets rerouted by the ECO | at most the plan's 48 | | 41 | run 19, sign-off frozen |
| Outline, partition / top | goals of the lock | as release 1.2 | unchanged (frozen) | run 19 |
| Static IR drop | 1.0% partition, 1.5% top | 0.075%, 0.119% | 0.119% | run 19, sign-off |
| DRC, LVS | clean | clean at both levels | clean | run 19, sign-off |
| Size | about 78,000 placed cells; release limit 86,000 | 72,162 at synthesis; 96,243 placed, 95,171 without spares (open) | as the base | run 19 |
| Hand-off read-back | within 2% of the period | 36 of 36, largest difference 0.106 ns (partition scan_shift, 0.800 ns allowed), 0.092 ns in func_a (0.150 ns allowed) | 36 of 36, largest difference 0.106 ns (partition scan_shift), 0.092 ns in func_a | run 19, hand-off |
| Block model at the ports | no more optimistic than 2% of the period | 16 of 16, at most 3 ps optimistic | 16 of 16, at most 4 ps optimistic | run 19, port model |

## Use

The test command is `make test`, which CI runs through `.ci/run`. It runs
the reference model's self-test, the sign-off checks lock, design, bench,
coverage and mutants at both levels, the flow of both levels through
placement with the floorplan and scan checks, the equivalence of the placed
partition with the RTL, the supply grid of the routed partition, the early
sign-off checks of both levels, and every own check on its good and bad
inputs, and for ECO 1 the patched copy with its bench, coverage and
mutants and the proof of the line unit against mutant 95.

| Command | Result |
|---|---|
| `make test` | the landing checks above, ending with `ci: N passed, N failed` |
| `make synth` | both netlists in `build/prx_*/synth/` |
| `make layout` | both levels to GDS in `build/prx_*/final/`, with the views of each level in `build/prx_*/views/` |
| `make signoff` | `make layout`, the sign-off command on the partition and the top, the project's own checks and the hand-off, then ECO 1's layout, its sign-off, own checks and hand-off |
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
