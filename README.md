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

The picture is drawn by `make pictures` from the final layout of run 12;
`runs/prx_part.png` shows the partition.

## Release 1.1

Release 1.1 stands on commit 2df9b6a. Run 12 is `make signoff` on a fresh
clone of that commit with an empty build folder, followed by `signoff run
--release` on both levels. The sign-off command gives SIGNOFF PASS for
`prx_part` and for `prx_top`, in func_a, func_b and scan_shift at the slow,
typical and fast corners, within the locked die-area goals, in the run and
in both release runs. Every own check of `make signoff` passes, the
netlist simulations with their judged timing checks included. The
hand-off set of both levels is gathered by `make handoff` and read back in
a fresh timing session within sign-off's record tolerance
([doc/integration.rst](doc/integration.rst)). Against release 1.0
(commit 8150e61, run 11) the top's reset order changed: the clock mux
stops core first and core is cleared only once it has stopped
(specification 6.1, [runs/12_reset_order.rst](runs/12_reset_order.rst)).
The partition's layout is unchanged. Commits after 2df9b6a change only
documents, run records, the pending text and the pictures, which `make
pictures` drew from run 12's build.

Closed:

- Full-size RTL (75,078 cells at synthesis, `TAPS` = 16), a testbench of
  12 runs with a bit-exact reference model, mutants and coverage.
- Both levels placed, routed and streamed to GDS, DRC and LVS clean.
- The hand-off set of both levels: GDS, LEF, Liberty for every mode at
  every corner written from that corner's parasitics, netlists, SPEF per
  corner, a resolved SDC per mode and level with every budget a number,
  and the AFE pin order (electrode, bit, x, layer) written from the final
  DEF. The read-back of the hand-off files alone gives every worst slack of
  sign-off within 2% of the period (36 of 36), and the block's Liberty
  model is within the same tolerance of flat timing at every group of
  ports (16 of 16, at most 6 ps optimistic).
- The partition's outline is sized from the area that placement gives and
  starts at 52.96% utilization; the top follows with 38.88 um channels.
- A clock-path transition limit of 0.25 ns in every mode's SDC at both
  levels, derived in the specification (section 5.4) and met at every
  clock pin in every mode and corner.
- The project's own checks, each run by `make signoff` and passing in run
  12: flat timing across both levels, clock tree, clock slew, reset
  assertion, utilization and channels, no TopMetal2, the port model, scan
  shift through every chain, four-state start, idle power and the clock
  switch bench on RTL and with slow- and fast-corner delays.
- The netlist simulations with delays judge every timing-check violation:
  only the first stages of the 24 synchronizers that the specification
  names are exempt (specification 10.1). In run 12 none remains at either
  corner. The scan-data violations of run 10 were removed by gating the
  chain hops between pclk and core, and the reset-assertion violations of
  run 11 (96 at slow, 42 at fast) by the new reset order.

Open (in `signoff/pending`):

- The placed block holds 98,282 cells (4 x 19,850 and 18,882) against the
  requirement's about 78,000 placed cells (+26%); at synthesis it holds
  75,078 (-4%). Placement adds scan, the clock trees, hold and slew
  buffers, tie cells and antenna diodes (specification 1.3).

The locked `cells` limits (34,000 and 20,000) are ceilings on growth, twice
the plan's sizes; specification 1.3 compares the counts with the plan.

Weak points, found by reasoning or by the runs:

- `presetn` is still asserted at any phase of pclk, so the class of
  timing-check violation that the new core reset order removes can occur
  among the APB registers; the switch runs assert `presetn` three times at
  each corner and see none (specification 10.1).
- The switch simulation's SDF is extracted at nominal capacitance at every
  corner, not scaled by 1.12 and 0.88 as sign-off's parasitics are.
- The bench's checks of the stream outputs in a core reset see a non-zero
  `res_data` cleared at 3 of the 40 resets of its `resets` run.
- The top's hold at fast is +0.050 ns, the thinnest margin of the block.
- `make boundary-slack`, run on a working build with run 12's layout,
  puts the partition views within 0.083 ns of flat timing at every group
  of partition pins in func_a at slow, except `scan_in`, which the views
  read 1.225 ns optimistic; only the shift uses it, and sign-off times
  scan_shift flat.
- In func_b the port model's flat side takes the path from `core_rst_n`
  through the output gate as the worst one at `afe_convert` and
  `res_valid`, so those two rows read 5.8 and 6.4 ns pessimistic; the
  script does not leave the reset port out yet.

The targets and the measured results are given in the following table.
Each figure names the run that gave it; run 12 is `make signoff` on a
clean checkout of commit 2df9b6a.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func_a (133.12 MHz), slow corner, 5% OCV | slack at least 0 | partition +1.129 ns, top +0.853 ns | run 12, sign-off |
| Setup, func_b (96 MHz), slow corner | slack at least 0 | partition +1.666 ns, top +1.201 ns | run 12, sign-off |
| Hold, all modes, slow, typical and fast | slack at least 0 | partition +0.060 ns, top +0.050 ns | run 12, sign-off |
| Setup and hold, flat across both levels, every mode and corner | slack at least 0 | setup +0.882 ns, hold +0.050 ns | run 12, flat timing |
| Clock uncertainty, OCV | 0.21 / 0.05 ns, 5% | in every SDC; sign-off sdc check passes | run 12, sign-off |
| Insertion delay, func_a and func_b | at most 5.1 ns | 4.775 ns (func_b, slow) | run 12, clock tree |
| Skew inside a partition | at most 0.6 ns | 0.430 ns | run 12, clock tree |
| Skew across the block | at most 0.8 ns | 0.642 ns | run 12, clock tree |
| Clock-path transition, every mode and corner | at most 0.25 ns | 0.230 ns at slow, 0.176 ns at typical, 0.147 ns at fast | run 12, clock slew |
| Mux output phases | at least 3.75 ns | 3.755 / 3.757 ns (slow), 3.756 / 3.756 ns (fast), high / low | run 12, switch simulation |
| Reset to `res_valid` and `afe_convert` low | within 5 ns | `res_valid` 0.649 ns, `afe_convert` 1.049 ns (slow) | run 12, reset check |
| Timing checks in netlist simulations | only at listed synchronizer first stages | none other in the switch runs at slow and fast (from 50 ns), nor in the scan runs (from 10 ns) | run 12, switch and scan simulations |
| Samples | one per 256 core cycles | 256 cycles | testbench, workload run |
| CM latency | at most 9 cycles | 6 cycles (bound shown by the step test) | testbench, workload run |
| Idle standard-cell power | at most 15% of full load | 5.08% | run 12, idle ratio |
| Starting utilization, partition | 53% within 0.5 points | 52.96% placed, 55.22% final | run 12 |
| Outline, partition | 1,155,000 to 1,185,000 um2 | 1,060.32 x 1,103.76 um, 1,170,338 um2 | run 12 |
| Outline, top | at most 6,700,000 um2, about 3:1 | 4,398.24 x 1,474.20 um, 6,483,885 um2, 2.98:1 | run 12 |
| Channels between partitions | at most 40 um | 38.88 um | run 12 |
| Layers | signals Metal1 to Metal5, no TopMetal2 | no TopMetal2 shape in either GDS | run 12 |
| Static IR drop | 1.0% partition, 1.5% top | 0.065%, 0.141% | run 12, sign-off |
| DRC, LVS | clean | clean at both levels | run 12, sign-off |
| Size | about 78,000 placed cells | 75,078 at synthesis; 98,282 placed (open) | run 12 |
| Hand-off read-back | sign-off's worst slacks within 2% of the period | 36 of 36, largest difference 0.109 ns (partition scan_shift, 0.800 ns allowed) | run 12, hand-off |
| Block model at the ports | no more optimistic than 2% of the period | 16 of 16 interfaces, at most 6 ps optimistic | run 12, port model |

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

The project needs these tools on the machine: the sign-off command
`signoff`, which is the project's sign-off (only SIGNOFF PASS is signed
off); the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst); and Verilator, OpenROAD, OpenSTA,
KLayout and, for the pictures, ImageMagick. The IHP SG13G2 kit is read from `$PDK_ROOT`. `build/` may be a
link to a folder outside the checkout.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog RTL: `part/`, `top/` and the wrappers in `common/` |
| `model/` | bit-exact reference model and its self-test |
| `tb/` | self-checking top-level testbench and its test plan |
| `tests/` | clock-switch, scan, four-state and power simulations, and the cases of the own checks |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, grid, placement, clock, route and ECO scripts of each level |
| `scripts/` | floorplan, timing and layout checks, CI and sign-off steps |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs and a record of each run that decided something |
