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

The picture is drawn by `make pictures` from the final layout of run 10;
`runs/prx_part.png` shows the partition.

## Status

Both levels are signed off on the resized outline: the sign-off command
gives SIGNOFF PASS for `prx_part` and for `prx_top`, in func_a, func_b and
scan_shift at the slow, typical and fast corners, within the locked
die-area goals (run 10, `make signoff` from a clean checkout of commit
af05b84). The RTL was frozen at commit e10e72d; commit a9a1891 changes it
for two crossing faults that the judged timing checks found.

Closed:

- Full-size RTL (75,064 cells at synthesis, `TAPS` = 16), a testbench of
  12 runs with a bit-exact reference model, mutants and coverage.
- Both levels placed, routed and streamed to GDS, DRC and LVS clean, with
  hand-off views of both levels: LEF abstracts and a Liberty model for
  each mode and corner, timed on that corner's parasitics
  ([doc/integration.rst](doc/integration.rst), `make handoff`).
- The partition's outline is sized from the area that placement gives and
  starts at 52.96% utilization (53% within 0.5 points); the top follows
  with 38.88 um channels.
- A clock-path transition limit of 0.25 ns in every mode's SDC at both
  levels, derived in the specification (section 5.4), met at every clock
  pin in every mode and corner, and measured by `make check-clock-slew`.
- The project's own checks, each run by `make signoff` and passing in run
  10: flat timing across both levels, clock tree, clock slew, reset
  assertion, utilization and channels, no TopMetal2, scan shift through
  every chain, four-state start, and the clock switch bench on RTL and with
  slow- and fast-corner delays. The judged timing checks of the latter are
  open (below); the step stops there, so the idle ratio was run alone on
  the build of run 10.
- The netlist simulations with delays judge every timing-check violation:
  only the first stages of the 24 synchronizers that the specification
  names are exempt (specification 10.1).

Open (in `signoff/pending`):

- The clock-switch simulation of the routed netlists fails its judged
  timing checks: 132 violations remain at slow and 43 at fast, setup
  checks of flops within 10 ns of a `core_rst_n` assertion (118 and 41)
  and on the scan data pin of one pclk chain head behind a lockup latch of
  core while `scan_en` is 0 (14 and 2). The cell models check data while the reset
  is low and the scan data pin whatever the scan enable, so these cannot
  be told from real misses. `make signoff` therefore ends with its
  `own_simulations` step failed. Two design faults that the same checks
  found are fixed.
- The placed block holds 98,462 cells against the requirement's about
  78,000 placed cells (+26%); at synthesis it holds 75,064 (-4%).
  Placement adds scan, the clock trees, hold and slew buffers, tie cells
  and antenna diodes (specification 1.3).

The targets and the measured results are given in the following table.
Each figure names the run that gave it; run 10 is `make signoff` on a clean
checkout of commit af05b84.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func_a (133.12 MHz), slow corner, 5% OCV | slack at least 0 | partition +1.129 ns, top +0.593 ns | run 10, sign-off |
| Setup, func_b (96 MHz), slow corner | slack at least 0 | partition +1.666 ns, top +0.562 ns | run 10, sign-off |
| Hold, all modes, slow, typical and fast | slack at least 0 | partition +0.060 ns, top +0.108 ns | run 10, sign-off |
| Setup and hold, flat across both levels, every mode and corner | slack at least 0 | setup +0.442 ns, hold +0.081 ns | run 10, flat timing |
| Clock uncertainty, OCV | 0.21 / 0.05 ns, 5% | in every SDC; sign-off sdc check passes | run 10, sign-off |
| Insertion delay, func_a and func_b | at most 5.1 ns | 5.005 ns (func_b, slow) | run 10, clock tree |
| Skew inside a partition | at most 0.6 ns | 0.430 ns | run 10, clock tree |
| Skew across the block | at most 0.8 ns | 0.644 ns | run 10, clock tree |
| Clock-path transition, every mode and corner | at most 0.25 ns | 0.226 ns at slow, 0.182 ns at typical, 0.153 ns at fast | run 10, clock slew |
| Mux output phases | at least 3.75 ns | 3.761 / 3.751 ns (slow), 3.759 / 3.753 ns (fast), high / low | run 10, switch simulation |
| Reset to `res_valid` and `afe_convert` low | within 5 ns | `res_valid` 3.665 ns, `afe_convert` 2.160 ns (slow) | run 10, reset check |
| Timing checks in netlist simulations | only at listed synchronizer first stages | 132 (slow) and 43 (fast) others in the switch run (open); scan runs none | run 10, switch and scan simulations |
| Samples | one per 256 core cycles | 256 cycles | testbench, workload run |
| CM latency | at most 9 cycles | 6 cycles (bound shown by the step test) | testbench, workload run |
| Idle standard-cell power | at most 15% of full load | 5.12% | run 10 build, idle ratio run alone |
| Starting utilization, partition | 53% within 0.5 points | 52.96% placed, 55.22% final | run 10 |
| Outline, partition | 1,155,000 to 1,185,000 um2 | 1,060.32 x 1,103.76 um, 1,170,338 um2 | run 10 |
| Outline, top | at most 6,700,000 um2, about 3:1 | 4,398.24 x 1,474.20 um, 6,483,885 um2, 2.98:1 | run 10 |
| Channels between partitions | at most 40 um | 38.88 um | run 10 |
| Layers | signals Metal1 to Metal5, no TopMetal2 | no TopMetal2 shape in either GDS | run 10 |
| Static IR drop | 1.0% partition, 1.5% top | 0.065%, 0.103% | run 10, sign-off |
| DRC, LVS | clean | clean at both levels | run 10, sign-off |
| Size | about 78,000 placed cells | 75,064 at synthesis; 98,462 placed (open) | run 10 |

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
| `make pictures` | `runs/prx_top.png` and `runs/prx_part.png` from the final layouts |
| `make check-clock-slew` | the clock-path slew at every clock pin, every mode and corner |
| `make boundary-slack` | worst slack through each group of partition pins, views against flat timing |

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
