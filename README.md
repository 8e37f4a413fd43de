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
`prx_part` (run 03) and for `prx_top` (run 05), in func_a, func_b and
scan_shift at the slow, typical and fast corners. The RTL is frozen at
commit e10e72d, and later changes need a reason from a report, a review or
a failing test. The open items are listed below and in `signoff/pending`,
each with its figure.

Closed:

- Full-size RTL (75,088 cells at synthesis, `TAPS` = 16), a testbench of
  12 runs with a bit-exact reference model, mutants caught (top 26 of 30
  and 18 of 20, partition 27 and 18) and coverage (99.4% of lines, 98.8% of
  branches).
- Both levels placed, routed and streamed to GDS on the designed
  floorplans, DRC and LVS clean.
- The project's own checks on the signed-off layout (run 06): clock tree,
  utilization and channels, no TopMetal2, scan shift through every chain,
  four-state start, idle ratio, and the clock switch on RTL and with
  fast-corner delays.

Open:

- Flat timing across both levels found hold misses of up to 2.8 ns on 5
  scan paths from the lockup latches into partition 0 in func_a and func_b
  (run 06). The hierarchical run cuts them at the partitions' scan_in pins;
  a cut named from the latches matched no path in the hierarchical view, so
  a form that both views see is still to be found.
- The clock-switch simulation with slow-corner delays: every mux phase
  meets 3.75 ns, but the harness samples the result stream where the
  outputs are still switching (run 06).
- The top's own LEF abstract and Liberty models for chip integration are
  not written by the flow yet; `make handoff` gathers every other view and
  stops on these.
- `make signoff` has run its steps one by one (layout, the sign-off
  command at each level, the own checks), not yet as one command from a
  clean checkout.

The targets and the measured results are given in the following table.
Each figure names the run that gave it, all on commit 465e03c
unless the run says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func_a (133.12 MHz), slow corner, 5% OCV | slack at least 0 | partition +0.988 ns, top +0.932 ns | sign-off runs 03 and 05 |
| Setup, func_b (96 MHz), slow corner | slack at least 0 | partition +1.650 ns, top +0.927 ns | runs 03 and 05 |
| Hold, all modes, slow, typical and fast | slack at least 0 | partition +0.061 ns, top +0.083 ns | runs 03 and 05 |
| Setup and hold, flat across both levels | slack at least 0 | setup +0.81 ns; hold -2.80 ns on 5 scan paths (open) | run 06 |
| Clock uncertainty, OCV | 0.21 / 0.05 ns, 5% | in every SDC; sign-off sdc check passes | runs 03 and 05 |
| Insertion delay, func_a and func_b | at most 5.1 ns | 4.845 ns (slow) | run 06 |
| Skew inside a partition | at most 0.6 ns | 0.316 ns | run 06 |
| Skew across the block | at most 0.8 ns | 0.538 ns | run 06 |
| Mux output phases | at least 3.75 ns | 3.757 / 3.755 ns with slow-corner delays | run 06 |
| Samples | one per 256 core cycles | 256 cycles | testbench, workload run |
| CM latency | at most 9 cycles | 6 cycles (bound shown by the step test) | testbench, workload run |
| Idle standard-cell power | at most 15% of full load | 5.2% | run 06 |
| Starting utilization, partition | 53% | 54.8% placed, 57.5% final | run 06 |
| Channels between partitions | at most 40 um | 36.96 um | run 06 |
| Outline | about 3:1 | 4317.6 x 1455.3 um, 2.97:1 | run 05 |
| Layers | signals Metal1 to Metal5, no TopMetal2 | no TopMetal2 shape; routing check passes | runs 05 and 06 |
| Static IR drop | 1.0% partition, 1.5% top | 0.065%, 0.26% | runs 03 and 05 |
| DRC, LVS | clean | clean at both levels | runs 03 and 05 |
| Size | about 78,000 cells | 75,088 at synthesis; 99,869 placed with scan, trees and repair | `make cells`, runs 03 and 05 |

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
| `make layout` | both levels to GDS in `build/prx_*/final/`, with the partition's views in `build/prx_part/views/` |
| `make signoff` | `make layout`, the sign-off command on the partition and then the top, and the project's own checks |
| `make cells` | cell counts of both netlists |
| `make handoff` | GDS, netlists, SPEF, SDC and the partition's LEF and Liberty in `build/handoff/`; stops on the top's LEF and Liberty, which the flow does not write yet |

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
