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

The picture is drawn by `make pictures` from the final layout of run 11;
`runs/prx_part.png` shows the partition.

## Release 1.0

Release 1.0 stands on commit 8150e61. Run 11 is `make signoff` on a fresh
clone of that commit with an empty build folder, followed by `signoff run
--release` on both levels. The sign-off command gives SIGNOFF PASS for
`prx_part` and for `prx_top`, in func_a, func_b and scan_shift at the slow,
typical and fast corners, within the locked die-area goals, in the run and
in both release runs. Every own check of `make signoff` passes except the
judged timing checks of the clock-switch netlist simulation (below). The
hand-off set of both levels is gathered by `make handoff` and read back in
a fresh timing session within sign-off's record tolerance
([doc/integration.rst](doc/integration.rst)). The RTL was frozen at commit
e10e72d; commit a9a1891 changes it for two crossing faults that the judged
timing checks found. Commits after 8150e61 change only documents, run
records, the pending text and the pictures, which `make pictures` drew
from run 11's build.

Closed:

- Full-size RTL (75,064 cells at synthesis, `TAPS` = 16), a testbench of
  12 runs with a bit-exact reference model, mutants and coverage.
- Both levels placed, routed and streamed to GDS, DRC and LVS clean.
- The hand-off set of both levels: GDS, LEF, Liberty for every mode at
  every corner written from that corner's parasitics, netlists, SPEF per
  corner, a resolved SDC per mode and level with every budget a number,
  and the AFE pin order (electrode, bit, x, layer) written from the final
  DEF. The read-back of the hand-off files alone gives every worst slack of
  sign-off within 2% of the period (36 of 36), and the block's Liberty
  model is within the same tolerance of flat timing at every group of
  ports (16 of 16, at most 27 ps).
- The partition's outline is sized from the area that placement gives and
  starts at 52.96% utilization; the top follows with 38.88 um channels.
- A clock-path transition limit of 0.25 ns in every mode's SDC at both
  levels, derived in the specification (section 5.4) and met at every
  clock pin in every mode and corner.
- The project's own checks, each run by `make signoff` and passing in run
  11: flat timing across both levels, clock tree, clock slew, reset
  assertion, utilization and channels, no TopMetal2, the port model, scan
  shift through every chain, four-state start, idle power and the clock
  switch bench on RTL and with slow- and fast-corner delays.
- The netlist simulations with delays judge every timing-check violation:
  only the first stages of the 24 synchronizers that the specification
  names are exempt (specification 10.1). The scan-data violations of run
  10 are removed by gating the chain hops between pclk and core.

Open (in `signoff/pending`):

- The clock-switch simulation of the routed netlists fails its judged
  timing checks: 96 violations remain at slow and 42 at fast, every one a
  setup check within 10 ns of a `core_rst_n` assertion. The assertion
  reaches the block's flops over about 2 ns at slow, so a flop cleared
  early changes the data of one cleared up to 1.99 ns later (65 and 23)
  or already held in reset (31 and 19). A trial that asserts the
  partitions' reset on the clock and times their clear arcs leaves 7 at
  slow and 7 at fast, all in the top (branch `sync-assert-partition`); it
  changes the reset scheme and has not been signed off, so release 1.0
  keeps the asynchronous assertion (specification 10.1). `make signoff`
  therefore ends with its `own_simulations` step failed.
- The placed block holds 98,826 cells against the requirement's about
  78,000 placed cells (+27%); at synthesis it holds 75,064 (-4%).
  Placement adds scan, the clock trees, hold and slew buffers, tie cells
  and antenna diodes (specification 1.3).

The targets and the measured results are given in the following table.
Each figure names the run that gave it; run 11 is `make signoff` on a
clean checkout of commit 8150e61.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func_a (133.12 MHz), slow corner, 5% OCV | slack at least 0 | partition +1.129 ns, top +0.674 ns | run 11, sign-off |
| Setup, func_b (96 MHz), slow corner | slack at least 0 | partition +1.666 ns, top +0.652 ns | run 11, sign-off |
| Hold, all modes, slow, typical and fast | slack at least 0 | partition +0.060 ns, top +0.102 ns | run 11, sign-off |
| Setup and hold, flat across both levels, every mode and corner | slack at least 0 | setup +0.566 ns, hold +0.081 ns | run 11, flat timing |
| Clock uncertainty, OCV | 0.21 / 0.05 ns, 5% | in every SDC; sign-off sdc check passes | run 11, sign-off |
| Insertion delay, func_a and func_b | at most 5.1 ns | 4.996 ns (func_b, slow) | run 11, clock tree |
| Skew inside a partition | at most 0.6 ns | 0.430 ns | run 11, clock tree |
| Skew across the block | at most 0.8 ns | 0.654 ns | run 11, clock tree |
| Clock-path transition, every mode and corner | at most 0.25 ns | 0.243 ns at slow, 0.179 ns at typical, 0.146 ns at fast | run 11, clock slew |
| Mux output phases | at least 3.75 ns | 3.761 / 3.751 ns (slow), 3.758 / 3.754 ns (fast), high / low | run 11, switch simulation |
| Reset to `res_valid` and `afe_convert` low | within 5 ns | `res_valid` 4.194 ns, `afe_convert` 3.118 ns (slow) | run 11, reset check |
| Timing checks in netlist simulations | only at listed synchronizer first stages | 96 (slow) and 42 (fast) others in the switch run, all at `core_rst_n` assertions (open); scan run none | run 11, switch and scan simulations |
| Samples | one per 256 core cycles | 256 cycles | testbench, workload run |
| CM latency | at most 9 cycles | 6 cycles (bound shown by the step test) | testbench, workload run |
| Idle standard-cell power | at most 15% of full load | 5.24% | run 11, idle ratio |
| Starting utilization, partition | 53% within 0.5 points | 52.96% placed, 55.22% final | run 11 |
| Outline, partition | 1,155,000 to 1,185,000 um2 | 1,060.32 x 1,103.76 um, 1,170,338 um2 | run 11 |
| Outline, top | at most 6,700,000 um2, about 3:1 | 4,398.24 x 1,474.20 um, 6,483,885 um2, 2.98:1 | run 11 |
| Channels between partitions | at most 40 um | 38.88 um | run 11 |
| Layers | signals Metal1 to Metal5, no TopMetal2 | no TopMetal2 shape in either GDS | run 11 |
| Static IR drop | 1.0% partition, 1.5% top | 0.065%, 0.129% | run 11, sign-off |
| DRC, LVS | clean | clean at both levels | run 11, sign-off |
| Size | about 78,000 placed cells | 75,064 at synthesis; 98,826 placed (open) | run 11 |
| Hand-off read-back | sign-off's worst slacks within 2% of the period | 36 of 36, largest difference 0.109 ns (scan_shift, 0.800 ns allowed) | run 11, hand-off |
| Block model at the ports | no more optimistic than 2% of the period | 16 of 16 interfaces, at most 27 ps optimistic | run 11, port model |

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
