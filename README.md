# Gurnard-DLC

Gurnard-DLC is a four-channel PAM4 data-lane codec with CRC retry, placed
between a GPU memory controller's scheduler and four PHY channels. Each
channel codes 32-byte write bursts with CRC-8 and a rate-7/8 code that
avoids maximum transitions, decodes and checks read bursts, and keeps a
retry window that sends failed bursts again, in order, after the PHY
retrains. The block is built in ASAP7 for 1.5 GHz at the slow corner, as a
top (`dlc_top`) and a channel partition (`dlc_channel`) placed four times,
with 16 SRAMs of 256x128 at the top.

![Routed top level, layout L21](runs/dlc_top_final_small.png)

## Targets and results

Both levels are laid out to GDS: the partition as layout L19 (188.784 x
95.58 um, 66.6% utilized after routing) and the top as layout L21 (805.248 x
240.84 um). The RTL is frozen at commit 816c933 (`doc/spec.rst`, RTL
freeze).

Release 1.1 is not signed off. `make signoff` run S9, in a fresh clone of
commit d0532ae, rebuilt both layouts from synthesis to GDS and ended in
`13 steps, 3 failed`. The partition ended in SIGNOFF OPEN: every check
passed but its release 1.1 goals of cell area and power, 11,774 um2 and
31.716 mW against 11,733 um2 and 31.46 mW. The top ended in SIGNOFF OPEN,
28 passed, open on its goal of power (243.8 mW against 243.35 mW) and on
`levels`, which follows the partition's verdict. The three goals stand in
`signoff/pending` as missed. Every own check passed but `make
handoff-timing`, whose views read setup at SS 5.0 ps and at FF 4.0 ps, and
hold at FF 2.2 ps, away from sign-off, where 2 ps are allowed. The release
checks have not run on these layouts, since they need a partition run that
passed. The table below gives S9's figures, and `runs/s9_signoff.rst` holds
the run.

Since release 1.0.1 (commit 92e7807), release 1.1 removes most hold buffers
at their cause (`doc/power.rst`, Goals of release 1.1; `runs/r11_layouts.rst`)
and drops every request that waits in the block in the link-failed state:

- The clock tree plan hangs each SRAM's clock gate one buffer higher and
  puts the `clk_cfg` status registers on taps of the alignment chain
  (`doc/floorplan.rst`, Clock tree plan).
- The partition's north input hold budget is -14 ps in place of -20 ps,
  derived from the measured top tree (`doc/constraints.rst`).
- The top's scan chains are walked by clock arrival, as the partition's are.
- The hold repair after the tree may use the R flavour's delay cells; the
  repair after global routing mends setup only; the routed fix mends misses
  only, one corner in each session, FF, TT and SS at the top, and pads the
  scheduler inputs 5 ps beyond their budget at FF and SS for flat timing.
- The partition's clock tree takes BUFx12f at its roots.
- CI runs the two function sign-off runs side by side.
- The routed fix gives every `clk_cfg` end at the top 6 ps of hold at each
  corner, the `clk_cfg` status taps share one `BUFx16f`, each scan input
  enters its chain through a buffer, and the top's core grid keeps 0.2 um
  from the partitions. The hand-off timing comparison takes its figure over
  all ends between registers only.
- A request that waits in the scheduler port or the request stage in any
  cycle of the link-failed state is dropped, also when it reaches the
  partition after a restart. The port passes this to the partition as
  `req_lost` (`doc/interface.rst`, Partition ports).

Against release 1.0.1, hold buffers fell from 3,402 to 1,441 in the
partition and from 10,156 to 3,572 at the top, cell area from 11,871.2 to
11,774 um2 and from 15,482 to 14,844 um2, and power on the workload from
31.77 to 31.72 mW and from 246.32 to 243.80 mW. The hold buffers and the
top's cell area are under their goals, and the partition's area and both
levels' power are not. Open: the hand-off timing comparison; the goals
above; the release checks; the four findings DR33 to
DR36 of the review of the built plan (`doc/design_review.rst`), among them
the transmit window's setup at SS (+7.7 ps in sign-off against +27.3 ps in
S3) and five SRAMs outside the planned clock lead; the sign-off command's
mutant check, which still counts the transmit FIFO's `flush_done` mutant as
a survivor (`signoff/pending`).

Release 1.0.1 was cut from commit 92e7807. Both levels were signed off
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

Release 1.0.1 changed, against release 1.0 (commit faad4a4):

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

The sign-off command's mutant check still counts that FIFO mutant as a
survivor at the top (19 of 20 control mutants, again in S4, S5, S8 and S9), because
its bench may not bind a checker into the design and its mutant runs leave
assertions out; the item stands in `signoff/pending` as a limit of the
command, and the project's testbench catches the mutant. The limits of what
was judged stand in the rows below and in the run records (DRC on a fifth
of the windows in each run, the SRAM figures on its typical-only model).
Figures below are from S9 unless a row names another run, and `runs/`
holds the records.

| target | specification | measured | run | state |
| --- | --- | --- | --- | --- |
| sustained throughput, lowest channel and phase | at least 500 bursts per 1000 cycles | 529 | S9 | met in RTL simulation |
| read latency without retry | at most 18 cycles | 9 | S9 | met in RTL simulation |
| requests that wait in the port or the request stage in the link-failed state dropped, also across a restart | specification, Retry rules; interface, Outcome where requests meet | five passes of the linkfail run: requests accepted in the failed state (two passes), and requests accepted before the failure with a read, then a write, last, and with the port full for the whole failed period (three passes); the RTL before 816c933 fails the last three | S9 | met in the project's testbench and the sign-off's bench check |
| coverage, lines / branches | 90% / 90% | 99.8% / 99.7% (top), 99.7% / 99.6% (partition) | S9 | met |
| mutants caught | sign-off's bars | partition 30 of 30 and control 20 of 20; top 30 of 30 and control 19 of 20 | S9 | met; the top's survivor, the transmit FIFO's `flush_done` compare, is caught by the project's testbench (`doc/verification.rst`, Flush done) and stands open in `signoff/pending` as a limit of the sign-off command |
| setup, both modes, all corners, partition / top | no negative slack | +17.4 / +7.7 ps | S9 | met; the top's worst is the transmit window (DR35); flat +19.2 ps `clk_mc` at SS, S9's measurements |
| hold, both modes, all corners, partition / top | no negative slack | +1.9 / +1.6 ps | S9 | met; the top's worst at FF is into an SRAM data pin, on the SRAM's typical-only view; the `clk_cfg` status crossings at the top from +2.9 ps at FF (`make clock-phase`); flat +3.9 ps at FF, S9's measurements |
| PHY transmit window, partition (`phy_tx_*` against `tclk_out`) | output delay -105 to 655 ps, no negative slack at SS and FF | setup +21.8 ps SS, +158.9 ps FF, hold +85.0 ps SS, +2.9 ps FF | S9 | met (DR12) |
| PHY transmit window, top (`phyN_tx_*` against `tclk_out[N]`) | output delay -100 to 650 ps, no negative slack at SS and FF | setup +7.7 ps SS, +155.8 ps FF, hold +6.9 ps FF and +94.8 ps SS | S9 | met (DR12); the top's hold cells on the data bits cost the setup at SS (DR35, open) |
| PHY receive window, partition (`phy_rx_*` against `rclk`) | input delay 80 to 670 ps, no negative slack at SS and FF | no negative slack at any corner (S9's slack check); the window's own figures, +155.1 ps setup SS and +19.7 ps hold SS in S3, were not read again | S9 | met |
| `clk_mc` insertion from the top port | at most 640 ps | 391.8 ps SS, 262.6 ps FF | S9 | met |
| `clk_mc` top trunk / inside a partition | 330 / 280 ps | 172.2 / 225.8 ps SS | S9 | met |
| `clk_mc` skew across the block / in a partition | 120 / 60 ps | 47.6 / 32.9 ps SS | S9 | met |
| `rclk` insertion | at most 380 ps | 131.5 ps SS | S9 | met |
| byte-group launch / capture spread | at most 60 ps | 6.2 / 11.5 ps | S9, skew report | met (`runs/skew_report.rst`) |
| Gray pointer bus skew | at most 400 ps | 80.0 ps | S9, skew report | met |
| SLVT share, partition / top | at most 32% | 12.6% / 11.4% routed | S9 | met |
| partition utilization | 68% | 64.3% placed, 66.6% routed | S9 | met |
| die area, partition / top | at most 18,200 / 194,000 um2 | 18,044 / 193,936 um2 | S9 | met (sign-off goals) |
| power on the workload at TT, partition / top | release 1.1 goals 31.46 / 243.35 mW | 31.72 / 243.80 mW | S9 | not met; open in `signoff/pending` (`runs/s6_s8_signoff.rst`, Partition area) |
| hold buffers, partition / top | release 1.1 at most 2,000 / 4,000 | 1,441 / 3,572 | S9 | met (`make hold-sources`) |
| cell area, partition / top | release 1.1 goals 11,732.9 / 15,053.7 um2 | 11,774 / 14,844 um2 | S9 | partition not met, open in `signoff/pending`; top met |
| channels between partitions | at most 12 um | 10 um | L4 | met |
| partition cells | 66,000 planned | 64,064 synthesized | S9 | planned size corrected to 64,000 |
| top's own cells | 26,000 planned | 49,355 synthesized | S9 | planned size corrected to 49,000 (`doc/spec.rst`, Size) |
| final netlists equal to RTL, scan held off | proved | proved for the partition on L19 (K4) and the top on L21 (K5) (`make equiv-layout`) | K4, K5 | met; S9's sign-off proved each final netlist equal to its synthesized netlist |
| scan shift through every chain | all chains, none longer than the partition's longest | 8 partition chains, 43 at the top, longest 2,347 flops | S9 | met |
| no control output unknown after reset | four-state RTL | met | S9 | met |
| router DRC, unrouted nets | none | 0 / 0 at both levels | S9 | met |
| DRC and LVS (sign-off checks) | clean | clean at both levels (partition 38 of 190 windows, top 405 of 2,025 windows) | S9 | met; the deck runs on a fifth of the windows in each run, and a second draw of 405 top windows (`--seed 2`, `runs/s2_signoff.rst`) also passed on release 1.0's layout |
| static IR drop per rail, partition + top | 3% in all, 1% / 2% a level | partition VDD 0.73% / VSS 0.63%, top VDD 1.33% / VSS 1.90% | S9 | met at each level; the sums, VDD 2.06% and VSS 2.53%, are within 3%; the top's VSS worst is a clock buffer in an SRAM wrapper channel, whose cause was not looked into |
| SRAM power, workload at TT | at most 3.5 mW a macro | 1.22 mW at most | S3 | met (DR13), an estimate on the typical-only SRAM view; not estimated again for release 1.1 |
| timing audit of the top (sdc, exceptions, constrained, clocks) | run | every check passed in both modes, 53 minutes into the run | S9 | met (`patience = 4`) |
| `flush_done` of the transmit FIFO only once the read side has taken or dropped every entry written before it | specification, Crossing FIFOs and resets | checked in all 12 runs by a checker bound into every `dlc_tx_fifo`; the copy with the pointer compare held true fails | S9 | met in the project's testbench (`make bench`, `make bench-bad-copies`) |
| `phyN_train_req` falls at least nine `clk_mc` cycles after `phyN_train_done` rises | interface, retraining handshake | checked by the PHY model in every run; the copy without the settle wait fails | S9 | met |
| hand-off constraints read and timed without the sign-off command's files | worst setup and hold at SS and FF in both modes as in the sign-off run | between registers, setup at SS +31.7 ps against +26.7 ps and at FF +311.4 ps against +315.4 ps, hold at FF +3.8 ps against +1.6 ps (another end, an SRAM data pin at sign-off): 5.0, 4.0 and 2.2 ps apart (tolerance 2 ps); every other figure within 2 ps between registers and 9.5 ps on port paths | S9 | not met (`make handoff-timing`, `doc/integration.rst`); open, the flow's SPEF against the sign-off's own extraction at SS, the SRAM end at FF not examined |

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
run of the top (`doc/integration.rst`, section Timing views), and
`make clock-phase SIGNOFF_TOP_OUT=...` takes from the same run how far
`clk_cfg` may arrive from `clk_mc` (`doc/integration.rst`, Clocks).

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
another. In the first group the function sign-off runs of the two levels go
side by side. The two groups run side by side, each in a make of its own with its log in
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
