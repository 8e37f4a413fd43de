# Rangiora-PRX

Rangiora-PRX is the active-pen receive array of a large-panel touch
controller on IHP SG13G2. It takes 129 electrode words of 12 bits from the
analog front end once per sample, forms 128 differential channels, cancels
display noise in each with a 16-tap delayed-LMS filter on the panel's
common-mode signal, and demodulates every channel at four pen tones. The
1,024 I and Q sums of each pen symbol leave on a 32-bit valid/ready stream.
The block is a top, `prx_top`, holding four copies of one hardened
partition, `prx_part`, with 17 SRAMs. Protocol A runs at 133.12 MHz or, in
the faster speed grade, at 147.456 MHz, and protocol B at 96 MHz, all on
one layout, with a scan shift mode on `scan_clk`.

![prx_top layout](runs/prx_top.png)

The picture is drawn by `make pictures` from the final layout of release
2.3's top (ECO 4 on ECO 3's top, run 28, byte-identical in run 29);
`runs/prx_part.png` shows its partition, ECO 2's. The nets that ECO 2 and
ECO 4 change do not show at this scale.

## Release 2.3

Release 2.3 is release 2.2 with ECO 4, which makes the line unit ignore
`line_sync` edges wherever no period runs. Release 2.2 ignored them in the
drain after a frame's last flush, but still took them in the sequencer
states before a frame's prime period and between the flush before an
in-frame switch and the next segment start. There an edge could close the
last frame's open line across the idle time and set a short L, or complete
an L after the switch's conversion had been decided, so that L stayed in
the old protocol's rate. Edges are now taken only from a segment's start to
the end of its flush period (specification 2.8), and the reference model
follows the same rule.

ECO 4 is a change of release 2.2's top in metal only. One spare `mux2_1`
passes the line unit's raw edge while the sequencer's period kind is set
and holds it low otherwise. No cell is added, removed, moved or resized,
7 nets are routed again, and only Metal1 to Metal4 and Via1 to Via3 of the
top change. The clock tree, pins, outline, straps and AFE pin order are
release 2.2's, and the partition is ECO 2's, unchanged. The configurations
of release 2.3 are `prx_part_eco4`, `prx_top_eco4`, `prx_part_eco4_a147`
and `prx_top_eco4_a147`.

Run 29 is `make signoff` on a fresh clone of commit d777edb with an empty
build folder: release 2.0's partition, ECO 2 on it, ECO 3's top around it
and ECO 4 on that top, then the sign-off command and every own check on
release 2.3 at both grades, in two streams side by side
([runs/29_release.rst](runs/29_release.rst)). All 12 steps pass, in 94.5
minutes, and the sign-off command gives SIGNOFF PASS for all four
configurations, each in func_a, func_b and scan_shift at the slow, typical
and fast corners. The final DEFs are byte-identical to those of the working
build, on which `runs/signoff.csv` was recorded and run 28 was made.
`signoff run --release` on all four in the same build gives SIGNOFF PASS
with `release` true for each; its lock check is not applicable in a fresh
clone, which does not hold the locked files.

Run 30 repeats `make signoff` on a fresh clone of commit ca639bb, which
adds ECO 4's model patch and runs the model's self-test on the delivered
model ([runs/30_model.rst](runs/30_model.rst)). All 12 steps pass, in 56.4
minutes, with SIGNOFF PASS for all four configurations, and `signoff run
--release` on all four in that build gives SIGNOFF PASS with `release`
true. Its final DEFs, the figures of its four sign-off reports and the 142
reports of its own checks and hand-off equal run 29's, so every figure
below that names run 29 holds for ca639bb. The commits after ca639bb, up to
HEAD, change only documents and run records. A dry run of `.ci/run` on a
clean clone of ca639bb with an empty HOME gave `ci: 48 passed, 0 failed` in
25 minutes on four cores, beside run 30. `signoff lock` passes in the
working checkout.

ECO 4 is made of these parts:

- **Patch.** `eco/eco4/rtl.patch` adds the period kind to the sequencer's
  running signal to the line unit and keeps ECO 3's drain term, so that the
  change is one gate in release 2.2's netlist.
- **Model patch.** `eco/eco4/model.patch` makes the reference model ignore
  a line edge after a flush until the next segment starts
  (model/README.rst 1.1). The model's self-test has a case with an edge
  after the flush before an in-frame switch, which fails on release 2.2's
  model and passes on release 2.3's (`make model-test-eco3`, `make
  model-test`, run 30). The bench gives the model edges only in prime and
  sample periods, so its results are unchanged, and the bench of release
  2.3's four configurations passes on the patched model (run 30).
- **Tests.** Two tests of the bench (tb/README.rst 2.5): an edge 6 to 38 ns
  after the `CTRL` write of a START, at the end of `frame`, and one 55 to
  85 ns after the flush of an in-frame switch, from A to B and from B to A,
  at the end of `switch`. Both fail on release 2.2's sources and pass on
  release 2.3's, in the sign-off bench and by the simulator with seeds 1
  to 10 at both grades ([runs/28_eco4.rst](runs/28_eco4.rst)).
- **Metal stage.** `make eco4` builds ECO 3's top as the base and runs the
  edit list `eco/eco4/eco.tcl` on its final database. The touched nets, and
  three nets whose wires cross the spare, are routed up to Metal4 with
  every other wire held and put into ECO 3's DEF.
- **Checks of the unchanged parts.** `make eco4-xor` compares the GDS with
  ECO 3's by cell and layer (11 of 11,832 cell layers changed, all
  allowed), the DEF net by net (7 nets) and the AFE pin order. The sign-off
  command's frozen check counts the cells and nets against the bounds
  written before the run, and its equivalence checks compare the final
  netlist with the resynthesized and the patched RTL.
- **A new top run, left.** The change was first laid out as a new run of
  the top, as ECO 3 was. That tree put a result bank's sinks at 5.104 ns
  at slow, over the 5.1 ns limit, so the metal change took its place
  (run 28).

Releases 2.2 and 2.3 are compared in the following table, with slacks at
slow for setup and at fast for hold, 5% OCV, both grades on one layout.

| Figure | 2.2, 133.12 MHz | 2.3, 133.12 MHz | 2.2, 147.456 MHz | 2.3, 147.456 MHz |
|---|---|---|---|---|
| Setup func_a, partition / top (sign-off) | +1.354 / +0.683 ns | +1.354 / +0.683 ns | +0.623 / +0.318 ns | +0.623 / +0.318 ns |
| Setup func_b, partition / top (sign-off) | +1.794 / +1.050 ns | +1.794 / +1.050 ns | +1.063 / +0.319 ns | +1.063 / +0.319 ns |
| Hold, partition / top (sign-off) | +0.059 / +0.076 ns | +0.059 / +0.075 ns | +0.059 / +0.076 ns | +0.059 / +0.075 ns |
| Workload power, block (typical) | 107.68 mW | 107.69 mW | 117.60 mW | 117.61 mW |
| Static IR drop, partition / top | 0.090% / 0.141% | 0.090% / 0.142% | 0.099% / 0.155% | 0.099% / 0.156% |
| Placed cells, top / block | 16,692 / 96,108 | 16,692 / 96,108 | the same layout | the same layout |
| Nets of the top changed from release 2.2 | | 7, on Metal1 to Metal4 | | the same layout |
| Line edges before a prime and in a switch's gap | fail | pass | fail | pass (simulator runs) |
| Model, line edge in a switch's gap (self-test) | fail | pass | the same model | the same model |

The mux and `core_clk_out` phases, the clock-path transitions, the idle
ratio, the reset check and the block model read as in release 2.2. The
clock tree check reads the earliest core sink at 4.382 ns, 6 ps later than
release 2.2's, and a skew of 0.440 ns (run 29, table below).

Closed in this release:

- Line edges before a frame's first period and in a switch's gap are
  ignored, with two tests that fail on release 2.2 and pass on release 2.3.
- Control mutant 101 is proved equivalent on ECO 4's sequencer too (`make
  proof-sequencer-eco4`).
- The reference model ignores a line edge between the flush before an
  in-frame switch and the next segment start, as the block does.
- The model's self-test runs on the delivered model, release 2.0's source
  with the model patches of ECO 2 and ECO 4, and passes there. Its channel
  case follows the rounding of specification 2.4, so the source as
  released must fail in exactly 12 channel checks and the 5 of the line
  gap case (`make model-test-released`).

Open (in `signoff/pending`):

- The placed size: 96,108 cells with the spares and 95,036 without,
  against the requirement's about 78,000 placed cells and the release limit
  of 86,000. At synthesis the block holds 72,864 cells.

Weak points, found by reasoning, probes or the runs:

- The thinnest margins: `core_clk_out`'s low phase at slow keeps 3 ps at
  133.12 MHz and 8 ps at 147.456 MHz over its stated minimum, the
  partition's hold +0.059 ns, the top's +0.075 ns, and the top's setup at
  147.456 MHz +0.318 ns on a scan path.
- The switch-gap test accepts 31 converted (22 from A, 43 from B), so a
  block that closes the line on the gap edge before it converts L passes
  it; from B the 55 ns edge does exactly that on release 2.2. The time from
  the flush to the next prime is printed and not checked. The last offset
  of each sweep can rise just before the prime (tb/README.rst 4).
- The line unit's running input keeps ECO 3's drain term, which the kind
  term implies. A mutant of it would survive as equivalent; none was drawn.
- The bench of the sign-off configurations runs `clk_a` at 133.12 MHz at
  both grades; the new tests were run at 147.456 MHz by the simulator
  directly (run 28).
- The first status copy after `presetn` holds a snapshot that core took
  around the start of that reset (interface 3.2).
- The mutants argued equivalent (top 15, 17, 18, 20 and partition 11, 18,
  96, 101) are not proved (tb/README.rst 5). Top control mutant 95
  survives both draws of `prx_top_eco4` and is argued equivalent from
  `make proof-line-sync` and the snapshot's gate, without a proof of the
  whole top.
- The first-transfer test leaves out the typical corner, the 147.456 MHz
  grade, `presetn` asserted at other phases and the releases within
  0.51 to 0.54 ns (slow) and 0.23 to 0.25 ns (fast) after a pclk edge
  (integration notes 4.1). `presetn` is still asserted at any phase of pclk
  (specification 10.1).
- Power comes from sign-off's single workload at the typical corner, from
  a simulation without cell delays, so glitch power is left out.
- A flush call stands for the whole flush period in the model, so an edge
  inside a flush period, which the block takes, cannot be given to it. The
  bench gives none (model/README.rst 1.1).

The targets and the measured results of release 2.3 are given in the
following table. Each figure names the run that gave it.

| Target | Specification | 133.12 MHz | 147.456 MHz | Run |
|---|---|---|---|---|
| Setup, func_a, slow, 5% OCV | slack at least 0 | partition +1.354 ns, top +0.683 ns | partition +0.623 ns, top +0.318 ns | run 29, sign-off |
| Setup, func_b (96 MHz), slow | slack at least 0 | partition +1.794 ns, top +1.050 ns | partition +1.063 ns, top +0.319 ns | run 29, sign-off |
| Hold, all modes and corners | slack at least 0 | partition +0.059 ns, top +0.075 ns | the same | run 29, sign-off |
| Flat setup and hold, every mode and corner | slack at least 0 | setup +0.695 ns, hold +0.059 ns | setup +0.191 ns (func_b, a `scan_in` port), hold +0.059 ns | run 29, flat timing |
| Insertion delay | 5.1 ns, every core sink within the block's skew limit below it | 4.382 to 4.822 ns (func_a), 4.400 to 4.840 ns (func_b), slow | the same | run 29, clock tree |
| Skew in a partition / across the block | at most 0.6 / 0.8 ns | 0.294 / 0.440 ns | 0.294 / 0.440 ns | run 29, clock tree |
| Clock-path transition | at most 0.25 ns | 0.178 ns (slow) | 0.178 ns (slow) | run 29, clock slew |
| Mux output phases | at least half a period less 6 ps | 3.755 ns (slow), 3.756 ns (typical, fast) against 3.750 ns | 3.390 ns (every corner) against 3.385 ns | run 29, switch simulation |
| `core_clk_out` phases | stated minima (integration notes 3.3) | slow 3.909 / 3.603 ns against 3.89 / 3.60 ns | slow 3.543 / 3.238 ns against 3.52 / 3.23 ns | run 29, switch simulation |
| Reset to `res_valid` and `afe_convert` low | within 5 ns | `res_valid` 0.715 ns, `afe_convert` 0.647 ns (slow) | the same | run 29, reset check |
| Workload power | at 133.12 MHz at most release 1.3's 108.56 mW plus noise | 107.69 mW | 117.61 mW | run 29, sign-off |
| Idle standard-cell power | at most 15% of full load | 3.67% | 3.47% | run 29, idle ratio |
| Outline, pin sides, AFE pin order | as release 1.3 | 1,056.00 x 1,099.98 um and 4,382.40 x 1,470.42 um, AFE pin order unchanged | same layout | run 29, sign-off rebuilt |
| Static IR drop | 1.0% partition, 1.5% top | 0.090%, 0.142% | 0.099%, 0.156% | run 29, sign-off |
| DRC, LVS | clean | clean at both levels | same layout | run 29, sign-off |
| Status after a core reset, tail edges, `TAP_DELAY` during a load | specification 7 and 2.8, interface 3.2 | the three tests pass (fail on release 2.1) | pass by the simulator, seeds 1 to 20 | runs 26 and 29, bench |
| Line edges before a frame's first period and in a switch's gap | specification 2.8 | both tests pass (fail on release 2.2) | pass by the simulator, seeds 1 to 10 | runs 28 and 29, bench |
| Reference model, line edge after the flush before a switch | specification 2.8 | self-test passes on the delivered model (fails on release 2.2's in the 5 checks of its case); bench unchanged | the same model | run 30, self-test and bench |
| Metal-only change on release 2.2's top | no cell added, removed, moved or resized; at most 8 nets rerouted; Metal5 and above unchanged | 0 cells; 7 nets on Metal1 to Metal4; 11 of 11,832 cell layers changed, all allowed | same layout | run 29, sign-off frozen, `make eco4-xor` |
| Lane output | rounded to nearest, ties up | bias +0.0002 LSB, every tie and set bit 19 as the model | the same netlist | `tests/lane_rounding`, run 29 |
| Size | about 78,000 placed cells; release limit 86,000 | 72,864 at synthesis; 96,108 placed, 95,036 without spares (open) | same layout | run 26 (ECO 3's placement, which ECO 4 keeps), cell census |
| Hand-off read-back | within 2% of the period | 72 of 72; largest difference 0.091 ns (partition scan_shift, 0.800 ns allowed), 0.070 ns in func_a (0.150 ns allowed) | | run 29, hand-off |
| Block model at the ports | no more optimistic than 2% of the period | 16 of 16, at most 6 ps optimistic | 16 of 16, at most 6 ps optimistic | run 29, port model |

Release 2.2, with ECO 3's configurations (`prx_part_eco3`, `prx_top_eco3`
and their `_a147` forms), its own checks and hand-off, is built and signed
off at commit 401300f, where the testbench is release 2.2's. ECO 3's
layout rules stay in the build as the base of ECO 4. Releases 2.0 and 2.1
are built and signed off at commit 6e318db. From release 2.3 on, `make
signoff` and CI build and sign off release 2.3 alone.

## Release 2.2

Release 2.2 stands on commit 401300f, where `make signoff` builds and
signs off release 2.2 and CI runs its benches (run 27). The rest of this
section describes it as it stood there.

Release 2.2 is release 2.1 with ECO 3, which mends three faults of the
top's logic and lays the top out again around ECO 2's partition:

- after a core reset the status fields read as after the reset until the
  first snapshot taken after the release has reached the APB side, where
  they read the state from before the reset (specification 7);
- `line_sync` edges after the flush that ends a frame are ignored, where
  one closed a short line and could set a short L (specification 2.8);
- `TAP_DELAY[t]` returns tap t's delay from before or after a line-locked
  load, where a read during the load could return another tap's
  (specification 7, interface 3.2).

The new top also levels the partitions' clock pins, so that every core
sink lies between 4.3 and 5.1 ns at slow in func_a and func_b, and the
clock tree check judges both ends (specification 5.4, DR-9). The lock
holds release 2.0's RTL and model, so ECO 3 is a patch in `eco/eco3/` that
make applies to a copy after ECO 2's (`eco/README.rst`). The partition's
layout is ECO 2's, unchanged. The configurations of release 2.2 are
`prx_part_eco3`, `prx_top_eco3`, `prx_part_eco3_a147` and
`prx_top_eco3_a147`.

Run 27 is `make signoff` on a fresh clone of commit d1ff1bb with an empty
build folder: release 2.0's partition, ECO 2 on it and ECO 3's top around
it, then the sign-off command and every own check on release 2.2 at both
grades, in two streams side by side
([runs/27_release.rst](runs/27_release.rst)). All 12 steps pass, in 65
minutes, and the sign-off command gives SIGNOFF PASS for all four
configurations, each in func_a, func_b and scan_shift at the slow, typical
and fast corners. The final DEFs are byte-identical to those of the working
build, on which `runs/signoff.csv` was recorded and run 26 was made.
`signoff run --release` on all four in the same build gives SIGNOFF PASS
with `release` true for each; its lock check is not applicable in a fresh
clone, which does not hold the locked files. The commits after d1ff1bb, up to HEAD, change only
documents and run records. A dry run of `.ci/run` on a clean clone of
f6a1904 (documents only after d1ff1bb) with an empty HOME gave `ci: 46
passed, 0 failed` in 30 minutes on four cores, beside run 27. `signoff
lock` passes in the working checkout.

ECO 3 is made of these parts:

- **Patch.** `eco/eco3/rtl.patch` changes the APB side's status masks, the
  snapshot's gate for the tap delays and the sequencer's signal to the line
  unit. The model needs no change.
- **Tests.** Each fault has a test in the bench run where it fits
  (`resets`, `frame`, `linelock`; tb/README.rst 2.4). All three fail on
  release 2.1's sources and pass on ECO 3's
  ([runs/26_eco3.rst](runs/26_eco3.rst)).
- **Layout.** `make eco3` synthesizes the patched top, runs the top flow in
  `build/prx_top_eco3` on ECO 2's partition views and GDS, proves the top
  netlist equal to the patched RTL and compares ECO 2's partition with
  release 2.0's. The outline, pins, supply straps and AFE pin order are
  release 2.0's.
- **Clock tree.** Buffers at the end of the earlier H-tree branches level
  the partition pins, and the ECO stage takes out padding that landed far
  from its gate (run 22's cause). The check fails on release 2.1's top,
  whose earliest sink is at 4.179 ns.

Release 2.1 and 2.2 are compared in the following table, with slacks at
slow for setup and at fast for hold, 5% OCV, both grades on one layout.

| Figure | 2.1, 133.12 MHz | 2.2, 133.12 MHz | 2.1, 147.456 MHz | 2.2, 147.456 MHz |
|---|---|---|---|---|
| Setup func_a, partition / top (sign-off) | +1.354 / +0.976 ns | +1.354 / +0.683 ns | +0.623 / +0.471 ns | +0.623 / +0.318 ns |
| Setup func_b, partition / top (sign-off) | +1.794 / +1.190 ns | +1.794 / +1.050 ns | +1.063 / +0.459 ns | +1.063 / +0.319 ns |
| Hold, partition / top (sign-off) | +0.059 / +0.061 ns | +0.059 / +0.076 ns | the same | +0.059 / +0.076 ns |
| Core sinks at slow, func_a / func_b | 4.179 to 4.840 / 4.191 to 4.852 ns | 4.376 to 4.820 / 4.394 to 4.838 ns | the same layout | the same layout |
| Skew across the block / in a partition | 0.661 / 0.294 ns | 0.444 / 0.294 ns | the same | the same |
| Clock-path transition, slow / typical / fast | 0.230 / 0.155 / 0.133 ns | 0.178 / 0.140 / 0.116 ns | the same | the same |
| Workload power, block (typical) | 107.93 mW | 107.68 mW | 117.88 mW | 117.60 mW |
| Static IR drop, partition / top | 0.090% / 0.133% | 0.090% / 0.141% | 0.099% / 0.147% | 0.099% / 0.155% |
| Placed cells, top / block | 17,017 / 96,433 | 16,692 / 96,108 | the same layout | the same layout |
| Mux phases, slow (shortest high / low) | 3.755 / 3.757 ns | 3.757 / 3.755 ns | 3.389 / 3.392 ns | 3.391 / 3.390 ns |
| `core_clk_out` shortest phases, slow (high / low) | 3.905 / 3.607 ns | 3.909 / 3.603 ns | 3.539 / 3.242 ns | 3.543 / 3.238 ns |
| Idle power ratio | 3.64% | 3.67% | 3.44% | 3.47% |
| Status, tail edges and `TAP_DELAY` tests | fail | pass | fail | pass (simulator runs) |

The top's setup falls at both grades on scan paths that func_a and func_b
time. Its worst func_a path runs from partition 2's `scan_out` into a
lockup latch, and the two buffers at that partition's clock pin launch it
0.36 ns later. Its worst func_b path is a `scan_in` port timed by its
maximum delay. In flat
timing at 147.456 MHz the functional paths keep +0.623 ns in func_a (the
partition's own worst) and +2.779 ns in func_b, and with the scan paths
+0.211 and +0.193 ns. Hold at the top rises to +0.076 ns at the AFE
inputs.

Closed in this release:

- The three faults of the top, each with a test that fails on release 2.1
  and passes on release 2.2.
- The insertion delay as a balance point: every core sink between 4.3 and
  5.1 ns at slow in func_a and func_b, judged by `make check-clock-tree`,
  whose case fails on a tree below the window. Release 2.0's skew and
  transition growth (run 22) are gone with the new top.
- Control mutant 101 is proved equivalent on ECO 3's sequencer too (`make
  proof-sequencer-eco3`).
- Documents: the LMS step with electrode DC offsets (specification 2.4),
  `line_sync`'s minimum high and low time and its edges near a frame's end
  and a switch, the register and command points of interface 3 and 4 and
  specification 3.3 and 6.2, the snapshot's age bound and the clocks that
  must run (specification 5.3, integration notes 3.2).

Open (in `signoff/pending`):

- The placed size: 96,108 cells with the spares and 95,036 without,
  against the requirement's about 78,000 placed cells and the release limit
  of 86,000. At synthesis the block holds 72,864 cells.

Weak points, found by reasoning, probes or the runs:

- The thinnest margins: `core_clk_out`'s low phase at slow keeps 3 ps at
  133.12 MHz and 8 ps at 147.456 MHz over its stated minimum, the
  partition's hold +0.059 ns, the top's +0.076 ns, and the top's setup at
  147.456 MHz +0.318 ns on a scan path.
- The bench of the sign-off configurations runs `clk_a` at 133.12 MHz at
  both grades; the three new tests were run at 147.456 MHz by the
  simulator directly (run 26).
- On release 2.1 the core-reset test catches the stale snapshot in
  `STATUS` alone. The snapshot stands for about one pclk cycle, and the
  counter and delay reads come after it (run 26).
- The first status copy after `presetn` holds a snapshot that core took
  around the start of that reset (interface 3.2).
- The netlist simulations read `afe_convert` at the rising edge of
  `core_clk_out` from release 2.2 on, as the AFE does. At slow and 133.12
  MHz it changed just after a falling edge, so the falling-edge read that
  release 2.1's runs used saw no prime period on ECO 3's top (commit
  d1ff1bb).
- The mutants argued equivalent (top 15, 17, 18, 20 and partition 11, 18,
  96, 101) are not proved (tb/README.rst 5). Top control mutant 95 survives
  the draw of `prx_top_eco3`, because the snapshot no longer shows a
  delay load, and is argued equivalent from `make proof-line-sync` and the
  snapshot's gate, without a proof of the whole top.
- The first-transfer test leaves out the typical corner, the 147.456 MHz
  grade, `presetn` asserted at other phases and the releases within
  0.51 to 0.54 ns (slow) and 0.23 to 0.25 ns (fast) after a pclk edge
  (integration notes 4.1). `presetn` is still asserted at any phase of pclk
  (specification 10.1).
- Power comes from sign-off's single workload at the typical corner, from
  a simulation without cell delays, so glitch power is left out.

The targets and the measured results of release 2.2 are given in the
following table. Each figure names the run that gave it.

| Target | Specification | 133.12 MHz | 147.456 MHz | Run |
|---|---|---|---|---|
| Setup, func_a, slow, 5% OCV | slack at least 0 | partition +1.354 ns, top +0.683 ns | partition +0.623 ns, top +0.318 ns | run 27, sign-off |
| Setup, func_b (96 MHz), slow | slack at least 0 | partition +1.794 ns, top +1.050 ns | partition +1.063 ns, top +0.319 ns | run 27, sign-off |
| Hold, all modes and corners | slack at least 0 | partition +0.059 ns, top +0.076 ns | the same | run 27, sign-off |
| Flat setup and hold, every mode and corner | slack at least 0 | setup +0.695 ns, hold +0.059 ns | setup +0.193 ns (func_b, a `scan_in` port), hold +0.059 ns | run 27, flat timing |
| Insertion delay | 5.1 ns, every core sink within the block's skew limit below it | 4.376 to 4.820 ns (func_a), 4.394 to 4.838 ns (func_b), slow | the same | run 27, clock tree |
| Skew in a partition / across the block | at most 0.6 / 0.8 ns | 0.294 / 0.444 ns | 0.294 / 0.444 ns | run 27, clock tree |
| Clock-path transition | at most 0.25 ns | 0.178 ns (slow) | 0.178 ns (slow) | run 27, clock slew |
| Mux output phases | at least half a period less 6 ps | 3.755 ns (slow), 3.756 ns (typical, fast) against 3.750 ns | 3.390 ns (every corner) against 3.385 ns | run 27, switch simulation |
| `core_clk_out` phases | stated minima (integration notes 3.3) | slow 3.909 / 3.603 ns against 3.89 / 3.60 ns | slow 3.543 / 3.238 ns against 3.52 / 3.23 ns | run 27, switch simulation |
| Reset to `res_valid` and `afe_convert` low | within 5 ns | `res_valid` 0.715 ns, `afe_convert` 0.647 ns (slow) | the same | run 27, reset check |
| Workload power | at 133.12 MHz at most release 1.3's 108.56 mW plus noise | 107.68 mW | 117.60 mW | run 27, sign-off |
| Idle standard-cell power | at most 15% of full load | 3.67% | 3.47% | run 27, idle ratio |
| Outline, pin sides, AFE pin order | as release 1.3 | 1,056.00 x 1,099.98 um and 4,382.40 x 1,470.42 um, AFE pin order unchanged | same layout | run 27, sign-off rebuilt |
| Static IR drop | 1.0% partition, 1.5% top | 0.090%, 0.141% | 0.099%, 0.155% | run 27, sign-off |
| DRC, LVS | clean | clean at both levels | same layout | run 27, sign-off |
| Status after a core reset, tail edges, `TAP_DELAY` during a load | specification 7 and 2.8, interface 3.2 | the three tests pass (fail on release 2.1) | pass by the simulator, seeds 1 to 20 | runs 26 and 27, bench |
| Lane output | rounded to nearest, ties up | bias +0.0002 LSB, every tie and set bit 19 as the model | the same netlist | `tests/lane_rounding`, run 27 |
| Size | about 78,000 placed cells; release limit 86,000 | 72,864 at synthesis; 96,108 placed, 95,036 without spares (open) | same layout | run 26, cell census |
| Hand-off read-back | within 2% of the period | 72 of 72; largest difference 0.091 ns (partition scan_shift, 0.800 ns allowed), 0.070 ns in func_a (0.150 ns allowed) | | run 27, hand-off |
| Block model at the ports | no more optimistic than 2% of the period | 16 of 16, at most 6 ps optimistic | 16 of 16, at most 6 ps optimistic | run 27, port model |

Releases 2.0 and 2.1, with ECO 2's rules for the top and their sign-off
configurations (`prx_part`, `prx_top`, `prx_part_eco2`, `prx_top_eco2` and
their `_a147` forms), are built and signed off at commit 6e318db, as
described below. From release 2.2 on, `make signoff` and CI build and sign
off release 2.2 alone.

## Release 2.1

Release 2.1 stands on commit 6e318db, where `make signoff` builds and
signs off releases 2.0 and 2.1 and CI runs their benches (run 25). The
rest of this section describes it as it stood there.

Release 2.1 is release 2.0 with ECO 2, which rounds each lane's output to
nearest, ties up, where release 2.0 truncates (specification 2.4 and
11.4). Release 2.0 is treated as taped out: its RTL, model, scripts and
layouts stay as they are, and ECO 2 reaches its routed partition as an
edit in metal only on two spare cells, so that all four partition copies
change together. The top's layout is release 2.0's, byte for byte, and is
timed, merged and signed off again on the ECO partition. Both speed grades
run on the one layout, as in release 2.0.

Run 25 is `make signoff` on a fresh clone of commit 0b09541 with an empty
build folder: the layouts of release 2.0, ECO 2 on them, and the sign-off
command and every own check on both releases at both grades, in two streams
side by side ([runs/25_release.rst](runs/25_release.rst)). All 23 steps
pass, in 135 minutes, and the sign-off command gives SIGNOFF PASS for all
eight configurations: `prx_part`, `prx_top`, `prx_part_a147` and
`prx_top_a147` of release 2.0, and `prx_part_eco2`, `prx_top_eco2`,
`prx_part_eco2_a147` and `prx_top_eco2_a147` of release 2.1, each in
func_a, func_b and scan_shift at the slow, typical and fast corners. The
final DEFs of both releases are byte-identical to those of the working
build, on which `runs/signoff.csv` was recorded and run 23 was made.
`signoff run --release` on all eight in the same build gives SIGNOFF PASS
with `release` true for each. The commits after 0b09541, up to HEAD, change
only documents and run records. A dry run of `.ci/run` on a clean clone of
0b09541 with an empty HOME gave `ci: 45 passed, 0 failed` in 41 minutes on
four cores, beside run 25. `signoff lock` passes in the working checkout.

ECO 2 is made of these parts:

- **Patches.** `eco/eco2/rtl.patch` starts each lane's sum from its
  difference with the fraction 0x7FFFF in place of 0xFFFFF, and
  `eco/eco2/model.patch` gives the reference model the same rounding.
  `make eco2-src` applies them to a copy, so `rtl/` and `model/` stay as
  released. The bench needs no patch (run 24).
- **Directed test.** `tests/lane_rounding` drives the partition with sums
  whose bit 19 is set and clear, exact ties and both output limits, checked
  against the patched model. It passes on the patched RTL and on the ECO
  netlist and fails on release 2.0's netlist, on every tie and set bit 19
  and on nothing else (`eco/README.rst`).
- **Metal stage.** `make eco2` runs the edit list `eco/eco2/eco.tcl` on
  release 2.0's final partition database. In each lane a spare `nand2_1`
  takes over the start bit that a nor gate formed. The touched nets are
  routed up to Metal4 in a session where every other wire is held as fixed
  special wiring, and are then put into the released DEF, so no other net
  can move ([runs/23_eco2.rst](runs/23_eco2.rst)).
- **Checks of the unchanged parts.** The partition's LEF equals the
  released one pin by pin and is handed off as released. The top's DEF is
  compared byte for byte. Both GDS files are compared with release 2.0's
  cell by cell and layer by layer (`make eco2-xor`, design review DR-24).
  Equivalence proves the ECO netlist, spares and scan chains included,
  equal to the patched RTL.

The ECO's own figures are given in the following table. The bound, the
frozen layers and the cell targets were written into `eco/eco2/eco.tcl` and
the sign-off configurations before the run.

| Figure | Target | ECO 2 | Run |
|---|---|---|---|
| Spare cells used | spares of the partition only | 2 of 162 (`nand2_1`, both of lane 0's group) | run 23 |
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | runs 23 and 25, sign-off frozen |
| Nets rerouted | at most 12 | 9 (2 new, 7 with changed pins; no other net moved) | runs 23 and 25, sign-off frozen |
| Layers changed | Metal1 to Metal4, Via1 to Via3 | Metal1 to Metal4 and Via1 to Via3; Metal5, Via4, TopVia1, TopMetal1 unchanged | run 23, sign-off frozen and `make eco2-xor` |
| Partition pins and LEF | unchanged | unchanged (501 pins compared) | run 25, `make eco2` |
| Top DEF, top GDS outside the partitions | unchanged | DEF byte-identical; GDS differs only in cell `prx_part` | run 25, `make eco2` |
| AFE pin order | unchanged | unchanged | run 25, sign-off rebuilt |
| Mean error of `y` against `d - sum / 2^20` | about 0 | +0.5016 LSB in 2.0, +0.0002 LSB in 2.1 | `tests/lane_rounding`, seed 1: run 25 (2.1), run 21's identical netlist (2.0) |
| Worst setup through the changed pins, 147.456 MHz, slow | at least 0 | +0.714 ns (release 2.0 there: +1.746 ns) | run 23 |

Releases 2.0 and 2.1 are compared in the following table, both from the
same run and with slacks at slow for setup and at fast for hold, with 5%
OCV.

| Figure | 2.0 at 133.12 MHz | 2.1 at 133.12 MHz | 2.0 at 147.456 MHz | 2.1 at 147.456 MHz |
|---|---|---|---|---|
| Spare cells used, partition | none | 2 of 162 | none | 2 of 162 |
| Nets of the partition changed by the ECO | - | 9 (wire +1,214 um: Metal2 to Metal4 longer, Metal1 3 um shorter, Metal5 unchanged) | - | the same layout |
| Workload power, block (typical) | 107.90 mW | 107.93 mW | 117.85 mW | 117.88 mW |
| Partition power (its own run) | 23.909 mW | 23.918 mW | 26.125 mW | 26.134 mW |
| Setup func_a, partition / top (sign-off) | +1.355 / +0.976 ns | +1.354 / +0.976 ns | +0.624 / +0.459 ns | +0.623 / +0.459 ns |
| Hold, partition / top (sign-off) | +0.059 / +0.061 ns | +0.059 / +0.061 ns | +0.059 / +0.061 ns | +0.059 / +0.061 ns |
| Flat setup / hold, every mode and corner | +0.988 / +0.059 ns | +0.988 / +0.059 ns | +0.395 / +0.059 ns | +0.395 / +0.059 ns |
| Insertion (func_a, slow); skew block / partition | 4.840; 0.661 / 0.294 ns | 4.840; 0.661 / 0.294 ns | the same | the same |
| Clock-path transition, slow / typical / fast | 0.230 / 0.155 / 0.133 ns | 0.230 / 0.155 / 0.133 ns | the same | the same |
| Reset to `res_valid` / `afe_convert` low (slow) | 0.692 / 0.647 ns | 0.692 / 0.647 ns | the same | the same |
| Static IR drop, partition / top | 0.090% / 0.133% | 0.090% / 0.133% | 0.099% / 0.147% | 0.099% / 0.147% |
| Block model at the ports, most optimistic | 4 ps (16 of 16) | 4 ps (16 of 16) | 4 ps (16 of 16) | 4 ps (16 of 16) |
| Mux phases, slow / typical / fast (shortest high / low) | 3.755 / 3.757, 3.755 / 3.757, 3.756 / 3.756 ns | the same | 3.389 / 3.392, 3.389 / 3.392, 3.390 / 3.391 ns | the same |
| `core_clk_out` shortest phases, slow (high / low) | 3.905 / 3.607 ns | 3.905 / 3.607 ns | 3.539 / 3.242 ns | 3.539 / 3.242 ns |
| Idle power ratio | 3.64% | 3.64% | 3.44% | 3.44% |
| First transfer after `presetn`: RTL, netlist, slow and fast delays | 1,534 transfers each, pass | 1,534 transfers each, pass | one run serves both grades | the same |
| Lane rounding test on the final partition netlist | fails, bias +0.5016 LSB (run 21's identical netlist) | passes, bias +0.0002 LSB | the same netlist | the same netlist |

Closed in this release:

- ECO 2, the rounded lane output, in metal on the released partition, with
  SIGNOFF PASS for `prx_part_eco2`, `prx_top_eco2`, `prx_part_eco2_a147`
  and `prx_top_eco2_a147`.
- R-16, DR-20: ECO 2 changes Metal1 to Metal4 and Via1 to Via3 only;
  Metal5 and the straps on it are unchanged (frozen layers and the GDS
  comparison).
- DR-24: an unchanged layout is judged on the DEF's bytes and a GDS
  comparison by layer.
- The mutation survivors of the 2.0 RTL: control mutant 107 is killed by
  the bench's first transfers after `presetn` (top control mutants caught
  19 of 20, before 18), and top mutant 101 is proved equivalent (`make
  proof-sequencer`). The other eight stay listed with written arguments
  (weak points, run 24).
- R-14: the first-transfer test covers every writable register, 13 phases
  of the `presetn` release and the final netlists with delays at slow and
  fast (integration notes 4.1).
- The switch simulation at typical is a step of `make signoff`, for both
  releases.
- The cause of release 2.0's block skew (0.661 ns) and clock-path
  transition (0.230 ns) is traced to result bank 3's padding cells, which
  the top's ECO stage legalized 159 um from their gates
  ([runs/22_clock_growth.rst](runs/22_clock_growth.rst)). Its fix to the
  clock scripts waits for the next layout.

Open (in `signoff/pending`):

- The placed size: 96,433 cells with the spares and 95,361 without, against
  the requirement's about 78,000 placed cells and the release limit of
  86,000. At synthesis the block holds 72,861 cells. ECO 2 adds none.

Weak points, found by reasoning, probes or the runs:

- The thinnest margins are at hold: +0.059 ns in the partition and +0.061
  ns at the top at fast, and at the forwarded clock: `core_clk_out`'s low
  phase at slow keeps 7 ps at 133.12 MHz and 12 ps at 147.456 MHz over its
  stated minimum.
- The clock-path transition (0.230 ns) and block skew (0.661 ns) of
  release 2.0 stay in release 2.1, since the top's layout is unchanged; the
  fix suggested by run 22 is not tried.
- Sign-off refuses a `[frozen]` start that equals the final layout, so the
  ECO tops' frozen tables start from release 2.0's top netlist (ports,
  netlist, clock tree, logic), and the top's DEF and GDS are judged by the
  project's own byte compare and GDS comparison.
- The mutants argued equivalent (top 15, 17, 18, 20 and partition 11, 18,
  96, 101) are not proved (tb/README.rst 5).
- The first-transfer test leaves out the typical corner, the 147.456 MHz
  grade, `presetn` asserted at other phases and the releases within
  0.51 to 0.54 ns (slow) and 0.23 to 0.25 ns (fast) after a pclk edge,
  where the reset synchronizer's second stage meets its recovery check
  (integration notes 4.1). A release within the clock tree's delay after
  an edge is taken by that edge, and the first access then has no wait
  state.
- `presetn` is still asserted at any phase of pclk (specification 10.1).
- Through the block's Liberty model, `afe_data` hold reads pessimistic
  against flat timing (integration notes 6.4), and through the partition
  views `scan_in` setup reads optimistic, which only the shift uses.
- Power comes from sign-off's single workload at the typical corner, from
  a simulation without cell delays, so glitch power is left out.

The targets and the measured results of release 2.1 are given in the
following table. Each figure names the run that gave it.

| Target | Specification | 133.12 MHz | 147.456 MHz | Run |
|---|---|---|---|---|
| Setup, func_a, slow, 5% OCV | slack at least 0 | partition +1.354 ns, top +0.976 ns | partition +0.623 ns, top +0.471 ns | run 25, sign-off |
| Setup, func_b (96 MHz), slow | slack at least 0 | partition +1.794 ns, top +1.190 ns | partition +1.063 ns, top +0.459 ns | run 25, sign-off |
| Hold, all modes and corners | slack at least 0 | partition +0.059 ns, top +0.061 ns | the same | run 25, sign-off |
| Flat setup and hold, every mode and corner | slack at least 0 | setup +0.988 ns, hold +0.059 ns | setup +0.395 ns (func_b), hold +0.059 ns | run 25, flat timing |
| Insertion delay | at most 5.1 ns | 4.852 ns (func_b, slow) | 4.852 ns (func_b, slow) | run 25, clock tree |
| Skew in a partition / across the block | at most 0.6 / 0.8 ns | 0.294 / 0.661 ns | 0.294 / 0.661 ns | run 25, clock tree |
| Clock-path transition | at most 0.25 ns | 0.230 ns (slow) | 0.230 ns (slow) | run 25, clock slew |
| Mux output phases | at least half a period less 6 ps | 3.755 ns (slow, typical), 3.756 ns (fast) against 3.750 ns | 3.389 ns (slow, typical), 3.390 ns (fast) against 3.385 ns | run 25, switch simulation |
| `core_clk_out` phases | stated minima (integration notes 3.3) | slow 3.905 / 3.607 ns against 3.89 / 3.60 ns | slow 3.539 / 3.242 ns against 3.52 / 3.23 ns | run 25, switch simulation |
| Reset to `res_valid` and `afe_convert` low | within 5 ns | `res_valid` 0.692 ns, `afe_convert` 0.647 ns (slow) | the same | run 25, reset check |
| Workload power | at 133.12 MHz at most release 1.3's 108.56 mW plus noise | 107.93 mW | 117.88 mW | run 25, sign-off |
| Idle standard-cell power | at most 15% of full load | 3.64% | 3.44% | run 25, idle ratio |
| Outline, pin sides, AFE pin order | as release 1.3 | 1,056.00 x 1,099.98 um and 4,382.40 x 1,470.42 um, AFE pin order unchanged | same layout | run 25, sign-off rebuilt |
| Static IR drop | 1.0% partition, 1.5% top | 0.090%, 0.133% | 0.099%, 0.147% | run 25, sign-off |
| DRC, LVS | clean | clean at both levels | same layout | run 25, sign-off |
| Lane output | rounded to nearest, ties up | bias +0.0002 LSB, every tie and set bit 19 as the model | the same netlist | `tests/lane_rounding`, run 25 |
| Size | about 78,000 placed cells; release limit 86,000 | 72,861 at synthesis; 96,433 placed, 95,361 without spares (open) | same layout | run 25 |
| Hand-off read-back | within 2% of the period | 72 of 72 at each release; release 2.1 largest difference 0.091 ns (partition scan_shift, 0.800 ns allowed), 0.070 ns in func_a (0.150 ns allowed) | | run 25, hand-off |
| Block model at the ports | no more optimistic than 2% of the period | 16 of 16, at most 4 ps optimistic | 16 of 16, at most 4 ps optimistic | run 25, port model |

Release 2.0 stays buildable: `git checkout 25e3798`, then `make signoff`
in a clean build folder.

## Release 2.0

Release 2.0 stands on commit 25e3798. Run 21 is `make signoff` on a fresh
clone of that commit with an empty build folder, followed by `signoff run
--release` on `prx_part`, `prx_top`, `prx_part_a147` and `prx_top_a147`.
The sign-off command gives SIGNOFF PASS for all four, in func_a, func_b and
scan_shift at the slow, typical and fast corners, in the run and in the
release runs, and every step of `make signoff` passes (13 of 13, in 106
minutes) ([runs/21_release.rst](runs/21_release.rst)). Commit d20190a names
each grade's partition run as the top's macro report, after a first release
run of `prx_top` had taken the faster grade's partition power (run 21b),
and the release runs of both tops were made on it. The other commits after
25e3798, up to bd8da36, change only documents, run records, the pictures,
the sign-off record (release 1.3's ECO rows dropped) and the first-transfer
case, which gains a check of mutant 107, and add ECO 2's patches in
`eco/eco2`. The commits after bd8da36 widen the first-transfer test to
every writable register, 13 phases of the `presetn` release and the final
netlists with delays, which `make check-sim` runs (integration notes 4.1),
and take the switch simulation's SDF cut into `tests/netlist_sdf.sh`,
which both share. Dry runs of `.ci/run` on clean
clones of 25e3798 and of ba9aff5 with an empty HOME gave `ci: 36 passed, 0
failed`, in 34 and 27 minutes.

The release is one new layout of each level, signed off at two speed
grades of protocol A:

- **ECO 1 in the RTL.** `IRQ_STATUS.REFUSED` and its enable (interface 3)
  are part of the RTL, so every layout holds them, as ordinary scan
  registers on the chains. Release 1.3 carried them only in its ECO 1
  layout, in spare cells; `eco/eco1` keeps that change as a record.
- **DR-18 fixed.** A transfer whose setup phase falls on the first pclk
  edge after `presetn` is released waits one cycle and then completes by
  the field rules, with `PSLVERR` where they refuse it and nothing stored
  then. `make check-apb-reset` tests it on every writable register at 13
  phases of the `presetn` release, on the RTL and on the final netlists
  without delays and with the slow and fast SDF, and its case fails on
  release 1.3's port (integration notes 4.1).
- **The 147.456 MHz grade.** `clk_a` at 6.781 ns (576 kS/s) beside the
  released 7.512 ns (520 kS/s), on release 1.3's outlines, pin sides and AFE
  pin order. Each grade has its own sign-off configurations
  (`signoff/prx_part.toml` and `prx_top.toml` at 133.12 MHz,
  `prx_part_a147.toml` and `prx_top_a147.toml` at 147.456 MHz) on the same
  layouts, netlists and views. The grades' constraints differ only in the
  values that follow from the period, set once in
  `constraints/prx_grade_a133.sdc` and `prx_grade_a147.sdc` (specification
  5.7). Synthesis and layout run at the faster grade. Every own check of
  `make signoff` runs at both grades, and the hand-off set holds timing
  models of both levels for each grade, mode and corner
  ([runs/20_grade.rst](runs/20_grade.rst)).

Release 1.3's layouts, timed at 6.781 ns, missed at a single endpoint, the
core reset into the farthest partition (top -0.074 ns, flat -0.084 ns),
and their partition closed (+0.297 ns). The new layout keeps release 1.3's
die, which synthesis at the faster grade would have widened by one site
pitch, and its trunk takes no delay cell beyond its latency target, since
each cell shortens `core_clk_out`'s low phase by about 30 ps (run 20b).

Release 1.3 stays buildable: `git checkout b760cc9`, then `make signoff` in
a clean build folder. Releases 1.2 and 1.1 are built in the same way from
661ee98 and 2df9b6a.

Release 1.3 with ECO 1 and release 2.0 at both grades are compared in the
following table. Release 1.3's figures are those of run 19 and of its
working build, release 2.0's those of run 21 and of the working build of
run 20, whose final layouts are byte-identical to run 21's. Slacks are at
slow for setup and at fast for hold, with 5% OCV.

| Figure | 1.3 with ECO 1 (133.12 MHz) | 2.0 at 133.12 MHz | 2.0 at 147.456 MHz |
|---|---|---|---|
| Placed cells, partition / top | 19,925 / 16,543 | 19,854 / 17,017 | same layout |
| Placed cells, block, with / without spares | 96,243 / 95,171 | 96,433 / 95,361 | same layout |
| Logic / registers / repair / hold / clock cells, partition | 12,304 / 2,798 / 2,353 / 1,249 / 759 | 12,318 / 2,798 / 2,417 / 1,110 / 710 | same layout |
| Logic / registers / repair / hold / clock cells, top | 6,197 / 2,717 / 2,788 / 860 / 1,464 | 6,278 / 2,719 / 2,869 / 1,158 / 1,480 | same layout |
| Port / tie / antenna cells, partition; top | 132 / 114 / 2; 1,685 / 144 / 416 | 168 / 115 / 4; 1,685 / 142 / 416 | same layout |
| Spare cells and their ties, partition / top | 214 / 216, 13 of the top's used by ECO 1 | 214 / 216, none used | same layout |
| Cells at synthesis, partition / top | 15,617 / 9,733 | 15,787 / 9,713 | same netlists |
| Workload power, block (typical) | 108.57 mW | 107.90 mW | 117.85 mW |
| Partition: SRAMs / registers / clock / combinational | 11.61 / 6.00 / 2.77 / 3.74 mW | 11.61 / 6.03 / 2.62 / 3.65 mW | 12.60 / 6.63 / 2.88 / 4.01 mW |
| Top's own cells: SRAMs / registers / clock / combinational | 1.59 / 3.88 / 6.17 / 0.48 mW | 1.59 / 3.87 / 6.34 / 0.47 mW | 1.73 / 4.17 / 6.93 / 0.52 mW |
| Setup func_a, functional (partition / top / flat) | +1.028 / +0.656 / +0.645 ns | +1.355 / +1.210 / +1.210 ns | +0.624 / +0.479 / +0.479 ns |
| Setup func_a, scan data (partition / top / flat) | +1.447 / +0.616 / +0.637 ns | +1.794 / +0.976 / +0.988 ns | +1.063 / +0.473 / +0.407 ns |
| Setup func_b, functional / scan data (top) | +3.385 / +0.953 ns | +3.445 / +1.192 ns | +3.079 / +0.461 ns |
| Hold (partition / top / flat) | +0.068 / +0.098 / +0.071 ns | +0.059 / +0.061 / +0.059 ns | +0.059 / +0.061 / +0.059 ns |
| Insertion; skew block / partition (slow) | 4.751; 0.487 / 0.277 ns | 4.852; 0.661 / 0.294 ns | 4.852; 0.661 / 0.294 ns |
| Clock-path transition, slow / typical / fast | 0.204 / 0.133 / 0.113 ns | 0.230 / 0.155 / 0.133 ns | 0.230 / 0.155 / 0.133 ns |
| Mux phases, slow / typical / fast (shortest high / low) | 3.756 / 3.756, typical not run, 3.755 / 3.757 ns | 3.755 / 3.757, 3.755 / 3.757, 3.756 / 3.756 ns | 3.389 / 3.392, 3.388 / 3.393, 3.390 / 3.391 ns |
| `core_clk_out` shortest phases, slow (high / low) | 3.896 / 3.616 ns | 3.905 / 3.607 ns | 3.539 / 3.242 ns |
| Static IR drop, partition / top | 0.075% / 0.119% | 0.090% / 0.133% | 0.100% / 0.147% |
| Idle power ratio | 3.56% | 3.64% | 3.44% |

## Release 1.3

Release 1.3 stands on commit b760cc9 (run 19). It has two layouts of the
top on one partition: the base, release 1.2 with spare cells in both
levels, and the base with ECO 1, which added `IRQ_STATUS.REFUSED` and its
enable in metal only on 13 spares, with 41 nets rerouted and no cell
added, removed, moved or resized ([runs/17_base.rst](runs/17_base.rst),
[runs/18_eco1.rst](runs/18_eco1.rst), [runs/19_release.rst](runs/19_release.rst)).
Integration notes 8 say what each form of `REFUSED` means for the chip.

## Use

The test command is `make test`, which CI runs through `.ci/run`. It runs
the reference model's self-test on the delivered model, and on release
2.2's model and the model as released, where it must fail in the checks
that `tests/model/` lists; on release 2.3's sources (release 2.0's
RTL and model with the patches of ECO 2, 3 and 4, `make eco4-src`) the
sign-off checks lock, design, bench, coverage and mutants at both levels
and the bench of the 147.456 MHz top; the proofs of the line unit against
mutant 95 and of the sequencer against mutant 101, on release 2.0's and
ECO 4's sequencer; the first-transfer simulation on the RTL; the flow of
both levels through placement with the floorplan and scan checks, and of
ECO 3's top, which ECO 4 changes in metal, on ECO 2's partition; the
equivalence of the placed partition with the RTL; the supply grid of the
routed partition; the early sign-off checks of release 2.3's partition and
top at both speed grades, on that placement; and every own check on its
good and bad inputs.

| Command | Result |
|---|---|
| `make test` | the landing checks above, ending with `ci: N passed, N failed` |
| `make model-test` | the reference model's self-test on the delivered model (`build/eco4/src/model`); `model-test-eco3` and `model-test-released` run it on release 2.2's model and on `model/` as released, where it must fail in the checks that `tests/model/` lists |
| `make synth` | both netlists in `build/prx_*/synth/` |
| `make layout` | release 2.0's partition and a top from `rtl/` to GDS in `build/prx_*/final/`, laid out at 147.456 MHz, with the views of each level in `build/prx_*/views/` |
| `make signoff` | release 2.0's partition, ECO 2 on it, ECO 3's top around it and ECO 4 on that top, then release 2.3 at both grades side by side: the sign-off command on the partition and the top, the project's own checks and the hand-off |
| `make eco4` | ECO 4: the patched copy (`make eco4-src`), the top's synthesis and its equivalence with the patched RTL, ECO 3's top as the base (`make eco3`), the metal stage on it in `build/prx_top_eco4/` with timing, views, GDS and picture, and `make eco4-xor` |
| `make eco4-xor` | ECO 4's unchanged parts: the top's GDS by cell and layer against ECO 3's, the nets changed per layer and the AFE pin order |
| `make eco4-checks`, `eco4-handoff` | the own checks at both grades on release 2.3 (`build/checks_eco4/`, `build/sim_checks_eco4/`), and its hand-off set in `build/handoff_eco4/` |
| `make eco3` | ECO 3: the patched copy (`make eco3-src`), the top's synthesis, the top laid out on ECO 2's partition in `build/prx_top_eco3/`, equivalence of the top with the patched RTL, ECO 2's partition with its equivalence and `make eco2-xor-part` |
| `make eco3-checks`, `eco3-handoff` | release 2.2's own checks and hand-off (at commit 401300f) |
| `make eco2` | ECO 2: the patched copy (`make eco2-src`), its synthesis, the metal stage on release 2.0's partition, the ECO partition's views, the top timed, viewed and merged on it, equivalence with the patched RTL and `make eco2-xor` |
| `make eco2-xor-part`, `eco2-xor` | ECO 2's unchanged parts: partition LEF pin by pin, the partition GDS by cell and layer and the nets changed per layer; `eco2-xor` adds release 2.1's top (DEF and AFE pin order byte for byte, GDS by cell and layer) |
| `make eco2-checks`, `eco2-handoff` | release 2.1's own checks and hand-off (at commit 6e318db) |
| `make cells` | cell counts of both netlists |
| `make handoff` | GDS, LEF, Liberty of each grade, mode and corner, netlists, SPEF, resolved SDCs and the AFE pin order of both levels in `build/handoff/`, read back against each grade's sign-off figures |
| `make check-flat-timing`, `check-clock-tree`, `check-clock-slew`, `check-reset`, `check-port-model` | the own timing checks at both grades (`CHECK_GRADES=a147` for one), reports in `build/checks/GRADE/` |
| `make check-sim` | the switch, four-state, power and first-transfer simulations at both grades (`SIM_GRADES=a147` for one) and the scan shift, with their bad-input cases |
| `make check-apb-reset-rtl`, `check-apb-reset-netlist`, `check-apb-reset-slow`, `check-apb-reset-fast` | the first transfer after `presetn` on the RTL, the final netlists without delays, or with the slow or fast SDF |
| `make check-lane-rounding-rtl`, `check-lane-rounding-netlist`, `check-lane-rounding-case` | ECO 2's rounding of the lane output on the patched RTL or a partition netlist (`ROUNDING_NETLIST`), and its case against release 2.0 (`ROUNDING_RELEASED` names its netlist), in `eco/README.rst` |
| `make pin-order` | the AFE pin order from the final DEF, committed as `runs/afe_pin_order.csv` (release 2.0), `runs/afe_pin_order_eco3.csv` (release 2.2) and `runs/afe_pin_order_eco4.csv` (release 2.3) |
| `make pictures` | `runs/prx_top.png` and `runs/prx_part.png` from the final layouts (`PART_DIR=build/prx_part_eco2 TOP_DIR=build/prx_top_eco4` for release 2.3's) |
| `make boundary-slack` | worst slack through each group of partition pins, views against flat timing |
| `make switch-reset-reach-CORNER` | reset arrival at each flop that trips a check at a `core_rst_n` assertion in a judged switch run |
| `make census` | placed cells of each level by kind and repair rule, and hold cells by the endpoints that needed them |
| `make power-groups` | sign-off's workload power by group, register bank, clock-tree part and SRAM port |
| `make worst-paths` | the worst functional and scan-data setup paths and the worst hold path of each level and flat, with their largest stages |
| `make proof-line-sync` | proof that the line unit and its control mutant 95 give the same outputs wherever the block reads them while the unit is idle |
| `make proof-line-sync-status` | the counterexample of mutant 95 at the status snapshot, which copies the delays during a load |
| `make proof-sequencer`, `proof-sequencer-eco3`, `proof-sequencer-eco4` | proof that the sequencer and the top's control mutant 101 give the same outputs in every cycle, on release 2.0's, ECO 3's and ECO 4's sequencer |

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
| `tests/` | clock-switch, scan, four-state and power simulations, formal proofs, the cases of the own checks, and the failed checks that the model's self-test must give on earlier models (`tests/model/`) |
| `constraints/` | SDC of each level and mode, and the speed grades' files |
| `flow/` | floorplan, grid, placement, clock, route and ECO scripts of each level |
| `scripts/` | floorplan, timing and layout checks, CI and sign-off steps |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `eco/` | the patches, edit lists and make rules of each engineering change on a released layout |
| `runs/` | the table of runs and a record of each run that decided something |
