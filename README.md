# Gurnard-DLC

Gurnard-DLC is a four-channel PAM4 data-lane codec with CRC retry, placed
between a GPU memory controller's scheduler and four PHY channels. Each
channel codes 32-byte write bursts with CRC-8 and a rate-7/8 code that
avoids maximum transitions, decodes and checks read bursts, and keeps a
retry window that sends failed bursts again, in order, after the PHY
retrains. The block is built in ASAP7 for 1.5 GHz at the slow corner, as a
top (`dlc_top`) and a channel partition (`dlc_channel`) placed four times,
with 16 SRAMs of 256x128 at the top.

![Routed top level, layout L4](runs/dlc_top_final_small.png)

## Targets and results

Both levels are laid out to GDS: the partition as layout L3 (188.352 x 95.58
um, its 2:1 outline at 68% of its routed cells) and the top as layout L4
(803.52 x 240.84 um). The RTL is frozen at commit 7db325d (see
`doc/spec.rst`, RTL freeze).

This is release 1.0.1, cut from commit 92e7807. Both levels are signed off
from one run: `make signoff` run S3, in a fresh clone of that commit,
rebuilt both layouts from synthesis to GDS, with every recorded figure
equal to release 1.0's, and ended in SIGNOFF PASS at both levels, and every one of the
project's own checks passed (`runs/s3_signoff.rst`). The release bars (`make release-check`, runs S3r) passed at the partition
with every recorded figure equal to the record. The top's release run of S3r
did not end then; it ran later, alone, on the same layouts rebuilt from
commit 4590bad after the partition's whole run, and ended in SIGNOFF PASS
with every recorded figure equal to the record (S3r2, `runs/s3r_top_release.rst`).
An earlier start (S3r1) failed `levels` and `record` only, because its
clone held no partition run; `make release-check` now stops at once in that case.
The commits from 92e7807 to 2c54447 add the runs' records and bring the
notes to S3; they change no RTL, testbench, constraint, flow or layout file.

Release 1.1 is in progress and not signed off. The commits after 2c54447
change the clock tree plan, the partition's north input hold budget (-20 to
-14 ps), the scan order, the partition's clock tree root buffer and the
hold repair, so that the layouts carry fewer hold buffers and draw less
power (`doc/floorplan.rst`, Clock tree plan; `doc/power.rst`, Goals of
release 1.1). Their layouts (L16, `runs/r11_layouts.rst`) carry 1,474 hold
buffers in the partition (3,402 in S3) and 3,626 at the top (10,156), with
cell areas of 11,670.9 and 14,869.0 um2 (15,482.0 in S3), and the partition
draws 31.263 mW on the workload (31.77 in S3), under release 1.1's goals.
They meet flat timing, the clock, skew, spread and utilization measurements
and the router's checks. The partition's whole sign-off run on L16 (W16)
passed 27 checks and failed only `goals`, on a pending row for the power
goal that was still in the checkout when it began and has since been
removed; the goals themselves were met. The top's whole run on L16, a whole
run of the partition without that row, `make signoff` from a fresh clone
and the release checks are still to come. The top's power check alone on
L16 read 242.36 mW for the block (246.32 in S3), under its goal of 243.35. CI rehearsal C12 passed on this flow in 32 minutes beside that run,
C11 in 27 minutes on L13's. The table below still gives
release 1.0.1's figures from S3.

Since release 1.0 (commit faad4a4):

- The specification states when the transmit FIFO may report its flush
  done, and a checker bound into every `dlc_tx_fifo` checks it in the
  project's own runs of the testbench, whose retrain run now writes a burst
  just after a flush rises. A copy of the RTL with the FIFO's pointer
  compare held true, the top's surviving control mutant, fails on it
  (`make bench-bad-copies`), and the top's sign-off configuration plants
  the same change as a fault that the testbench must catch.
- The PHY model bounds the fall of `phyN_train_req` from below, nine
  `clk_mc` cycles after `phyN_train_done` rises, as the interface now
  gives. A copy of the RTL without the six-cycle settle wait fails it, and
  the specification says why the wait is margin in simulation.
- The hand-off `dlc_top.sdc` reads in a plain STA session without any file
  of the sign-off command, its port budgets counting from register clock
  pins of the hand-off netlist. `make handoff-timing` reads the views back
  and compares them with the top's sign-off run (`doc/integration.rst`).
- The partition's sign-off configuration excludes the gearbox's
  unreachable else arm, as the top's does, and the notes' tables name S3.

Open: the sign-off command's mutant check still counts that FIFO mutant as
a survivor at the top (19 of 20 control mutants), because its bench may
not bind a checker into the design and its mutant runs leave assertions
out; the item stands in `signoff/pending` as a limit of the command, and
the project's testbench catches the mutant. The limits of what was judged
stand in the rows below and in `runs/s3_signoff.rst` (DRC on a fifth of
the windows in each run, the SRAM figures on its typical-only model).
Figures below are from S3 unless a row names another run, and `runs/`
holds the records.

| target | specification | measured | run | state |
| --- | --- | --- | --- | --- |
| sustained throughput, lowest channel and phase | at least 500 bursts per 1000 cycles | 529 | S3 | met in RTL simulation |
| read latency without retry | at most 18 cycles | 9 | S3 | met in RTL simulation |
| coverage, lines / branches | 90% / 90% | 99.8% / 99.7% (top), 99.7% / 99.6% (partition) | S3 | met |
| mutants caught | sign-off's bars | partition 30 of 30 and control 20 of 20; top 30 of 30 and control 19 of 20 | S3 | met; the top's survivor, the transmit FIFO's `flush_done` compare, is caught by the project's testbench (`doc/verification.rst`, Flush done) and stands open in `signoff/pending` as a limit of the sign-off command |
| setup, both modes, all corners, partition / top | no negative slack | +20.6 / +19.7 ps | S3 | met; flat +11.0 ps `clk_mc` at SS (S3's measurements) |
| hold, both modes, all corners, partition / top | no negative slack | +3.1 / +8.0 ps | S3 | met; flat +7.8 ps at FF (S3's measurements); the top's worst is a scan link in `u_regs`, and into an SRAM write-data pin +9.6 ps at FF (`doc/integration.rst`) |
| PHY transmit window, partition (`phy_tx_*` against `tclk_out`) | output delay -105 to 655 ps, no negative slack at SS and FF | setup +23.1 ps SS, +149.3 ps FF, hold +81.1 ps SS, +3.1 ps FF | S3 | met (DR12) |
| PHY transmit window, top (`phyN_tx_*` against `tclk_out[N]`) | output delay -100 to 650 ps, no negative slack at SS and FF | setup +27.3 ps SS, +153.3 ps FF, hold +106.8 ps SS, +15.1 ps FF | S3 | met (DR12) |
| PHY receive window, partition (`phy_rx_*` against `rclk`) | input delay 80 to 670 ps, no negative slack at SS and FF | setup +155.1 ps SS, +245.0 ps FF, hold +19.7 ps SS, +21.7 ps FF | S3 | met |
| `clk_mc` insertion from the top port | at most 640 ps | 427.5 ps SS, 285.7 ps FF | S3 | met |
| `clk_mc` top trunk / inside a partition | 330 / 280 ps | 179.8 / 257.7 ps SS | S3 | met |
| `clk_mc` skew across the block / in a partition | 120 / 60 ps | 71.5 / 55.0 ps SS | S3 | met |
| `rclk` insertion | at most 380 ps | 134.6 ps SS | S3 | met |
| byte-group launch / capture spread | at most 60 ps | 8.7 / 10.9 ps | S3, skew report | met (`runs/skew_report.rst`) |
| Gray pointer bus skew | at most 400 ps | 103.3 ps | S3, skew report | met |
| SLVT share, partition / top | at most 32% | 11.9% / 10.9% routed | S3 | met |
| partition utilization | 68% | 64.1% placed, 67.3% routed | S3 | met |
| die area, partition / top | at most 18,200 / 194,000 um2 | 18,003 / 193,520 um2 | S3 | met (sign-off goals) |
| channels between partitions | at most 12 um | 10 um | L4 | met |
| partition cells | 66,000 planned | 63,846 synthesized | S3 | planned size corrected to 64,000 |
| top's own cells | 26,000 planned | 49,278 synthesized | S3 | planned size corrected to 49,000 (`doc/spec.rst`, Size) |
| final netlists equal to RTL, scan held off | proved | proved at both levels | C8 (final DEFs equal to S3's) | met; S3's sign-off also proved each final netlist equal to its synthesized netlist |
| scan shift through every chain | all chains, none longer than the partition's longest | 8 partition chains, 43 at the top, longest 2,347 flops | S3 | met |
| no control output unknown after reset | four-state RTL | met | S3 | met |
| router DRC, unrouted nets | none | 0 / 0 at both levels | S3 | met |
| DRC and LVS (sign-off checks) | clean | clean at both levels (partition 38 of 190 windows, top 405 of 2,025 windows) | S3 | met; the deck runs on a fifth of the windows in each run, and a second draw of 405 top windows (`--seed 2`, `runs/s2_signoff.rst`) also passed |
| static IR drop per rail, partition + top | 3% in all, 1% / 2% a level | partition VDD 0.64% / VSS 0.67%, top VDD 1.29% / VSS 1.28% | S3 | met at each level; the sums, VDD 1.93% and VSS 1.95%, are within 3% |
| SRAM power, workload at TT | at most 3.5 mW a macro | 1.22 mW at most | S3 | met (DR13), an estimate on the typical-only SRAM view |
| timing audit of the top (sdc, exceptions, constrained, clocks) | run | every check passed in both modes, 111 minutes into the run | S3 | met (`patience = 4`) |
| `flush_done` of the transmit FIFO only once the read side has taken or dropped every entry written before it | specification, Crossing FIFOs and resets | checked in all 12 runs by a checker bound into every `dlc_tx_fifo`; the copy with the pointer compare held true fails | S3 | met in the project's testbench (`make bench`, `make bench-bad-copies`) |
| `phyN_train_req` falls at least nine `clk_mc` cycles after `phyN_train_done` rises | interface, retraining handshake | checked by the PHY model in every run; the copy without the settle wait fails at 2.347 ns | S3 | met |
| hand-off constraints read and timed without the sign-off command's files | worst setup and hold at SS and FF in both modes as in the sign-off run | within 0.69 ps over all ends and 13.3 ps on port paths (tolerances 2 and 20 ps); fails on three bad inputs | S3 | met (`make handoff-timing`, `doc/integration.rst`) |

## Hand-off views

`make handoff` writes the views that chip integration takes into
`build/handoff/`, from the final layouts of both levels. It does not start
the layout, and it fails on a missing input or an empty output.
`build/handoff/MANIFEST` lists every file with its size and sha256. The
notes for the chip team are in `doc/integration.rst`, and power and drop in
`doc/power.rst`.

| view | `dlc_top/` | `dlc_channel/` |
| --- | --- | --- |
| GDS | `dlc_top.gds`, holding the four partitions | `dlc_channel.gds` |
| LEF | `dlc_top.lef` | `dlc_channel.lef` |
| Liberty, SS / TT / FF | `dlc_top_slow.lib`, `dlc_top_typical.lib`, `dlc_top_fast.lib` | `dlc_channel_slow.lib`, `dlc_channel_typical.lib`, `dlc_channel_fast.lib` |
| netlist | `dlc_top.v` | `dlc_channel.v` |
| SPEF | `dlc_top.spef` | `dlc_channel.spef` |
| SDC | `dlc_top.sdc` (func), `dlc_top_shift.sdc` (shift, reads `dlc_top.sdc`) | |

Each Liberty view is written in a session of its own, from the constraints
without `set_driving_cell`, so the fast view keeps the fast clock-to-output.
The corners are SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and FF at
0.77 V and 0 C. The kit has one set of extraction rules, so one SPEF for
each level serves all three corners. The SRAM `fakeram_256x128` is an empty
cell in the GDS, because the kit gives it an abstract (LEF and typical
Liberty) and no layout. `dlc_top.sdc` reads in a plain STA session. Its
core and scan budgets count from register clock pins of `dlc_top.v`, which
`make handoff` resolves from the procedure of the sign-off command that our
own constraints call. `make handoff-timing SIGNOFF_TOP_OUT=...` reads the
views back at SS and FF in both modes and compares the slack with a sign-off
run of the top (`doc/integration.rst`, section Timing views).

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | Murphi models of the retry rules, the Python reference model, the code table generator |
| `tests/` | coder and decoder vectors generated by the reference model, the scan shift and reset checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, power grid, scan, clock tree, routing and hold repair scripts, layout checks and measurements |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, constraints, floorplan, verification, measurement, integration and power notes |
| `runs/` | the runs table, run records, sign-off figures and layout pictures |

## Building and testing

The test command, which CI runs, is

    make ci

It regenerates and compares the code tables, runs the reference model's
tests and the coder unit bench, lints the RTL, runs the testbench with the
checkers that are bound into the RTL (`make bench`) and on two bad copies
of the RTL that it must fail (`make bench-bad-copies`,
`doc/verification.rst`), runs `signoff run --only
lock,design,bench,coverage` at both levels (with the mutants at the top),
and takes both levels at full size from synthesis through placement, clock
trees, routing and the routed hold repair to GDS. It then checks the placed design
against the floorplan and scan targets, runs `signoff run --early` on the
placed DEF of each level (`early-placed`), fails on a router DRC violation, an
unrouted net or negative slack at either corner that `signoff/pending` does
not list (`route-check`), proves the final netlists equal to the RTL with
scan held off (`equiv-layout`), shifts every scan chain of the final
netlists, runs the four-state reset check, and makes the measurements of
`doc/measurements.rst`. The checks of the models and the RTL with the
function sign-off form one group, and the layout with all that reads it
another. The two run side by side, each in a make of its own with its log in
`build/ci`, and the layout group runs three recipes at a time. `make ci`
prints the time of each group and the whole log of a group that fails.
`make model` runs the Murphi models and
`make layout-pictures-final` draws the routed layouts (both outside CI).

`make signoff` rebuilds both levels to GDS, the routed hold repair
included. It then runs the whole `signoff run --record` of the partition and
after it that of the top, which reads the partition's report, 8 threads
each. Beside them it runs the project's own checks one after another: the
testbench and its bad copies, the measurements (flat timing, clocks and
skew, utilization, SLVT share), the scan shift simulation, the reset check,
the route check, the skew report (`runs/skew_report.rst`) and the hand-off
views. At the end it times the hand-off views in plain STA sessions and
compares them with the top's run (`make handoff-timing`). It keeps going after a
failure, writes `build/signoff/summary.txt`, and fails unless every level
ends in SIGNOFF PASS and every own check passes. `make release-check`
runs `signoff run --release` at each level (or at those that
`RELEASE_LEVELS` names), each in a run of its own: the release bars compare
a run's figures with the committed record `runs/signoff.csv`, so they run
after `make signoff` has written it.
The tools and their versions are listed in `tools/README.rst`. The sign-off
command `signoff` is a tool that the project needs and does not contain,
and only its SIGNOFF PASS signs a level off; the whole runs are
`signoff run signoff/dlc_channel.toml` and `signoff run signoff/dlc_top.toml`.
