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

## Status

Both levels are signed off: the sign-off command gives SIGNOFF PASS for
`prx_part` and for `prx_top`, in func_a, func_b and scan_shift at the slow,
typical and fast corners, and `make signoff` has run from a clean checkout
as one command (run 08). The RTL is frozen at commit e10e72d, and later
changes need a reason from a report, a review or a failing test.

Closed:

- Full-size RTL (75,048 cells at synthesis, `TAPS` = 16), a testbench of
  12 runs with a bit-exact reference model, mutants caught (top 26 of 30
  and 18 of 20, partition 27 and 18) and coverage (99.4% of lines, 98.8% of
  branches).
- Both levels placed, routed and streamed to GDS on the designed
  floorplans, DRC and LVS clean, with hand-off views of both levels: LEF
  abstracts and a Liberty model for each mode and corner
  ([doc/integration.rst](doc/integration.rst), `make handoff`).
- The project's own checks on the signed-off layout, each run by
  `make signoff`: flat timing across both levels in every mode and corner,
  clock tree, utilization and channels, no TopMetal2, scan shift through
  every chain, four-state start, idle ratio, and the clock switch on RTL
  and with slow- and fast-corner delays (run 08). The four-state start of
  the layout netlists and the reset assertion check joined `make signoff`
  after it and were run on the same build.
- Every scan timing exception inside one clock has its proof, listed in
  the specification's test section.

Open:

- The locked cell-count limits (34,000 for the partition, 20,000 for the
  top) are twice the specification's planned sizes (about 17,000 and
  10,000). The size check is judged against the locked figure, and the
  item stands in `signoff/pending`.
- The SDCs set no clock-path slew limit, so no clock slew script runs.
- The hand-off Liberty models of both levels are timed on wires extracted
  with the kit's nominal rules at every corner, while sign-off and flat
  timing scale the capacitance by 1.12 at slow and 0.88 at fast.

The targets and the measured results are given in the following table.
Each figure names the run that gave it. All are from run 08, `make signoff`
on a clean checkout of commit 2d6d5ff; later commits change only documents,
run records and the own checks' target lists, whose added runs (four-state
start of the layout netlists, reset check at db8aa99) were made on the same
build.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func_a (133.12 MHz), slow corner, 5% OCV | slack at least 0 | partition +0.988 ns, top +0.523 ns | run 08, sign-off |
| Setup, func_b (96 MHz), slow corner | slack at least 0 | partition +1.650 ns, top +0.526 ns | run 08, sign-off |
| Hold, all modes, slow, typical and fast | slack at least 0 | partition +0.061 ns, top +0.087 ns | run 08, sign-off |
| Setup and hold, flat across both levels, every mode and corner | slack at least 0 | setup +0.374 ns, hold +0.067 ns | run 08, flat timing |
| Clock uncertainty, OCV | 0.21 / 0.05 ns, 5% | in every SDC; sign-off sdc check passes | run 08, sign-off |
| Insertion delay, func_a and func_b | at most 5.1 ns | 5.072 ns (slow) | run 08, clock tree |
| Skew inside a partition | at most 0.6 ns | 0.316 ns | run 08, clock tree |
| Skew across the block | at most 0.8 ns | 0.517 ns | run 08, clock tree |
| Mux output phases | at least 3.75 ns | 3.756 / 3.756 ns with slow- and fast-corner delays | run 08, switch simulation |
| Reset to `res_valid` and `afe_convert` low | within 5 ns | 3.786 ns and 2.632 ns (slow); switch simulation passes at slow | run 08, reset check |
| Samples | one per 256 core cycles | 256 cycles | testbench, workload run |
| CM latency | at most 9 cycles | 6 cycles (bound shown by the step test) | testbench, workload run |
| Idle standard-cell power | at most 15% of full load | 5.08% | run 08, idle ratio |
| Starting utilization, partition | 53% | 54.8% placed, 57.5% final | run 08 |
| Channels between partitions | at most 40 um | 36.96 um | run 08 |
| Outline | about 3:1 | 4317.6 x 1455.3 um, 2.97:1 | run 08 |
| Layers | signals Metal1 to Metal5, no TopMetal2 | no TopMetal2 shape in either GDS | run 08 |
| Static IR drop | 1.0% partition, 1.5% top | 0.065%, 0.20% | run 08, sign-off |
| DRC, LVS | clean | clean at both levels | run 08, sign-off |
| Size | about 78,000 cells | 75,048 at synthesis; 100,262 placed with scan, trees and repair | run 08 |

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
| `make handoff` | GDS, netlists, SPEF, SDC, and the LEF and Liberty views of both levels in `build/handoff/` |

The project needs these tools on the machine: the sign-off command
`signoff`, which is the project's sign-off (only SIGNOFF PASS is signed
off); the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst); and Verilator, OpenROAD, OpenSTA and
KLayout. The IHP SG13G2 kit is read from `$PDK_ROOT`. `build/` may be a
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
