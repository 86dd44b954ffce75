# Zippeite-FSC

Zippeite-FSC is the frame and sequencing core of a 256-qubit control ASIC on
IHP SG13G2 at 120 MHz. Four hardened partitions (`fsc_partition`) each run a
gate program for 64 qubits out of a program memory rebanked onto two
512x64 SRAMs, update 256 frames of phase, frequency and detuning in two-port
SRAM, and schedule pulse plays onto 12 tone slots. The top (`fsc_top`)
captures readout results into a 256-qubit latest-result register, carries
descriptors to eight line-generator ports, and holds the AXI4-Lite slave,
program load and shot timing. The core retires 480 M gates/s, and a readout
result changes the program flow within 10 cycles.

![Partition and top, drawn from their GDS](runs/fsc_top_gds_small.png)

The picture shows the top of release 1.1, drawn from its release run's GDS
with the four partitions' own layout in it: the SRAM pairs in each
partition's outer column, the readout, crossbar and generator logic in the
central strip, and the TopMetal2 supply straps across the whole die. The
partition alone is in `runs/fsc_partition_gds.png`. Both pictures are drawn
by `make pictures-gds` (`scripts/layout_picture.py`).

## Releases

Each release is named by its commit. The repository carries no tags.

| Release | Commit | Release run | Sign-off |
|---|---|---|---|
| 1.0 | 7b1f8c4 | `make signoff` in a clean clone of bf81652 that was moved on to 7b1f8c4, which changes only `runs/signoff.csv`, before its sign-off steps | SIGNOFF PASS at both levels, with `--release` |
| 1.1 | 4461cc3 | `make signoff` in a clean clone of 4461cc3, unmoved from start to end | SIGNOFF PASS at both levels, with `--release` |
| 1.2 | 3c55540 | `make signoff` in a clean clone of 3c55540 beside the locked limits, unmoved from start to end | SIGNOFF PASS for the base and ECO 1 at both levels, in the run and with `--release` |

Release 1.0 stays buildable from its commit. Release 1.1 changes the clock
distribution of both levels, the clock wire estimate, the ECO's input hold
margin (0.25 to 0.1 ns), the global route's stop on overflow, the hand-off's
GDS and SPEF headers and the release steps. The RTL, constraints, floorplan
and power grid are those of 1.0. Release 1.2 adds the spare cells of both
levels to the base and hands off the layout of ECO 1, made on them in metal
alone; the frozen RTL and the flow of 1.1 are unchanged apart from the
spare-cell stage. runs/release.rst records the release runs and the hand-off
checksums.

Release 1.3 is being built. It folds ECO 1 into the RTL, bench, cases and
model (the change request in doc/interface.rst), lays both levels out anew,
and recovers power. ECO 1's patches, its flow stage and its sign-off
configurations have left the main line with the fold: release 1.2's layouts,
base and ECO 1, are rebuilt from 3c55540, as 1.0 and 1.1 are from theirs.
The metal-only ECO library stays for the next change: the spare cells and
their checks, `flow/lib/spare_eco.tcl`, the mask comparison and the pin
comparison, each with its self-test. The top's finish stage also uses the
library, to give the far loads of an output near its load limit to a spare
buffer.

## Release 1.3 (in progress): power recovery

The clock network drew about half of each level's power, and the result
registers that every partition and the top keep for the 256 qubits ran on
the free clock, though their data changes only when a result arrives or is
cleared. The first attempt gates them in the RTL, and sizes the
partition's free-running trees down and balances them with `sg13g2_buf_1`
stages (runs/power.rst, Plan). The second attempt gates six smaller groups,
and gives the top the partition's tree changes, with the trees below its
clock gates sized too and the taps balanced at the routed layers'
resistance (runs/power.rst, Second attempt). The baseline is the folded RTL
on release 1.2's flow, with three routing fixes that its placement needed
(runs/power.rst, Baseline). Figures are the sign-off's at the typical corner
on the locked workload, from `make power-breakdown` on each run's sign-off
outputs; spread and insertion delay are from `make clock-figures`, flat slack
from `make flat-timing`.

| Figure | Release 1.2 (ECO 1 layout) | Baseline (build of 19fd73f) | First attempt (partition 4b077e1, top 1d89b25) | Second attempt (build of 09d0828) | Reset mend (build of 19ccf1f) | Straps 5.0 um apart (build of 5cb97ff) | Target |
|---|---|---|---|---|---|---|---|
| Partition power | 8.73 mW | 8.815 mW | 3.257 mW | 2.889 mW | 2.889 mW | 2.889 mW | goal 5.4 mW (10% under 1.2: 7.85 mW) |
| Top power, four partitions included | 45.31 mW | 45.348 mW | 18.572 mW | 15.782 mW | 15.898 mW | 15.901 mW | goal 28.7 mW (10% under 1.2: 40.78 mW) |
| Partition clock class | 4.50 mW | 4.591 mW | 2.015 mW | 1.848 mW | 1.848 mW | 1.848 mW | recorded |
| Top's own clock class | 5.03 mW | 4.694 mW | 3.872 mW | 2.932 mW | 3.042 mW | 3.046 mW | recorded |
| Routed `clk` register arrival spread, slow corner | partition 0.420, top 0.505, flat 0.623 ns | partition 0.197, top 0.235, flat 0.289 ns | partition 0.217, **top 0.504, flat 0.786 ns (missed)** | partition 0.295, top 0.227, **flat 0.579 ns (missed)** | partition 0.295, top 0.237, **flat 0.614 ns (missed)** | partition 0.295, top 0.226, **flat 0.615 ns (missed)** | at most 0.40 ns a level, 0.50 ns flat |
| Mean flat `clk` insertion delay, slow corner | 3.371 ns | 3.202 ns | 3.265 ns (+0.063 ns) | 3.255 ns (+0.053 ns) | 3.239 ns (+0.037 ns) | 3.243 ns (+0.041 ns) | at most 0.2 ns over the baseline's |
| Port skew (sign-off) | partition 0.184, top 0.204 ns | partition 0.114, top 0.139 ns | partition 0.136, **top 0.334 ns (missed)** | partition 0.152, top 0.107 ns | partition 0.152, top 0.104 ns | partition 0.152, top 0.097 ns | at most 0.30 ns a level |
| Clock slew at typical (sign-off) | 37.0 and 68.3 ps | 37.4 and 53.5 ps | 45.3 and 78.7 ps | 47.4 and 57.5 ps | 47.4 and 61.6 ps | 47.4 and 59.2 ps | at most 150 ps |
| Hold buffers (`hold*` cells) | recorded | partition 165, top 61 | partition 93, **top 337 (missed)** | partition 120, **top 83 (missed)** | partition 120, **top 107 (missed)** | partition 121, **top 99 (missed)** | no more than the baseline's |
| Setup and hold slack (sign-off) | partition +0.191 / +0.040, top +0.192 / +0.097 ns | partition +0.421 / +0.035, top +0.412 / +0.095 ns | partition +0.097 / +0.082, top +0.447 / +0.086 ns | partition +0.137 / +0.081, top +0.381 / +0.090 ns | partition +0.137 / +0.081, top +0.336 / +0.094 ns | partition +0.137 / +0.081, top +0.378 / +0.080 ns | at least +0.05 ns each |
| Flat setup and hold slack, functional mode | +0.099 / +0.040 ns | +0.400 / +0.035 ns | +0.097 / **+0.014 ns (missed)**; the top clocks the partitions' registers up to 0.487 ns late at the slow corner | +0.137 / **+0.040 ns (missed)**, on the top's `gen_desc_o` output ports | +0.085 / **+0.040 ns (missed)** | +0.127 / **+0.044 ns (missed)** | at least +0.05 ns each |
| Stricter antenna probe | partition 226.3 | partition: no gate flagged | partition: no gate flagged | partition: no gate flagged; top: 2 gates at 200.4 | no gate flagged at either level | top: no gate flagged; partition not run again | at most 220 |
| Stall flag in scan | no chain | in a chain; the partition's 4 chains of 501 to 502 flops shift (top not run) | in a chain; the partition's 4 chains (2,007 flops) and the top's 16 through the partitions (10,689 flops) shift | as in the first attempt | as in the first attempt | in a chain; the top's 16 chains (10,689 flops) shift; partition not run again | in a chain; every chain shifts |
| Spares, share and reach | 2.42% / 2.36%, 178.5 / 169.0 um | not measured | not measured | 2.27% / 2.28%, 171.0 / 176.2 um | 2.27% / 2.34%, 171.0 / 172.1 um | top 2.35%, 172.1 um; partition not run again | 1 to 3%, at most 200 um |
| Partition utilization | 51.8% | 51.8% | 52.8% | 53.0% (floorplan check on the finished database) | 53.0% (floorplan check on the finished database) | not run again; the partition's layout inputs are unchanged | 52 +/- 1.5% |
| Global-route overflow before detailed routing | 0 | 0 at both levels | partition 0 at groute and **1 at the route stage's reroute (missed)**, top 0 | as in the first attempt (**missed**) | partition **1 at both the groute and the route stage (missed)**, top 0 | partition **1 at both the groute and the route stage (missed)**, top 0 | 0 |
| Top cell area (sign-off) | 393,424 um2 | 394,287 um2 | **408,795 um2 (missed)** | **397,570 um2 (missed)** | **396,109 um2 (missed)** | **395,929 um2 (missed)** | no more than 1.2's |
| Sign-off | SIGNOFF PASS | partition FAIL (electrical: a trunk station's fanout of 9; record), top FAIL (levels, record) | partition FAIL (record only), top FAIL (electrical: 4 slews into the partitions at the slow corner; levels, since the partition's run failed; record) | SIGNOFF PASS at both levels in the runs that wrote `runs/signoff.csv` (record not compared); no `--release` run | SIGNOFF PASS at both levels, with `--record`; no `--release` run | SIGNOFF PASS at both levels, the top with `--record` at bd28aa3; no `--release` run | SIGNOFF PASS and `--release` |

`runs/signoff.csv` holds the partition's figures from its sign-off at
1029489 and the top's from the build of 5cb97ff, signed off at bd28aa3, each
written by a sign-off run with `--record`. The rebuilt partition's sign-off
gave the same figures. The misses in bold stand in `signoff/pending` with
their causes. A release run still has to rebuild both levels from a clean
checkout and compare its figures with them.

## Core reset and the AXI slave

A core-domain write that the AXI slave refused after a core reset of three
cycles could still be carried out, and `STATUS` read 0 after a control
reset while the core was still in reset. The loader now arms only once its
own core-in-reset flag has fallen, and the flag's synchronizer on `ctl_clk`
has no reset (doc/specification.rst, Clocks, resets and modes). Two bench
cases, `resetwrite` and `resetstatus`, run in the reset runs at both levels.
Both failed on the RTL before the mend (c5869d9) and pass after it
(runs/core_reset_flag.rst). The mend changes the top's RTL alone. Both
levels were built again from the kit in the project's build folder, with
the layout inputs of 2c9f071. The partition came out with the second
attempt's figures and passes sign-off. The top first failed it on one item,
the output of `u_crossbar.g_buffer[3].ready` at 300.1 fF against its limit
of 300 fF at the slow corner. The top's finish stage now gives the far loads
of any output above 98% of its load limit to a spare buffer, in metal alone,
and the top then passed sign-off at 19ccf1f. The top's figures are in the
reset mend's column of the release 1.3 table above.

## TopMetal2 strap space

The top's VDD and VSS supply straps on TopMetal2 are 10 um wide and stand
5.0 um apart in each of the 58 pairs (`SUPPLY_STRAP_SPACING` in
`flow/fsc_top/config.mk`), as the kit's recommended rule TM2.bR asks beside
a line wider than 5.0 um over a run of more than 50.0 um. The VSS straps
are centred at y = 21.34 + 50k um and the VDD straps at 36.34 + 50k um
(doc/integration.rst, Power). The sign-off command does not judge this
rule, and the kit's DRC deck misses it between two wide lines, so `make
check-tm2-space` measures it as written on the top's GDS, and `make
check-tm2-space-selftest`, in `make ci`, plants pairs and bad inputs. On a
GDS of the top's power grid stage with the pairs 4.0 um apart the check
gives 58 markers. The build of 5cb97ff passes it and sign-off
(runs/top_strap_spacing.rst, with `runs/fsc_top_straps.png`); its figures
are in the last column of the release 1.3 table.

## Release 1.2: spare cells and ECO 1

Both levels now carry spare cells, placed by cluster among the registers
where late changes land, fixed and marked `dont_touch` before any repair,
inputs tied low through tie cells, outputs open (doc/specification.rst,
ECO provisions; runs/spare_cells.rst). ECO 1 (doc/interface.rst) is made on
them in metal alone, at each level by the flow stage `eco1` on the finished
base: the top's `ID` reads revision 2 (0x46534302), and each partition's
`STATE` bit 1 is a sticky stall flag (runs/eco1.rst). The hand-off is the
ECO 1 layout. The frozen RTL, bench and flow of release 1.1 are unchanged
apart from the spare-cell stage; the RTL, bench and model changes of ECO 1
are the patches in `eco/`, which make applies to a copy.

![Partition with its spare clusters](runs/fsc_partition_spares_small.png)

The picture shows the partition of ECO 1 drawn from its GDS, with its 28
spare clusters marked: blue where all of a cluster's cells are free, magenta
for `spare_frame_0`, which carries the stall flag. Drawn by `make
pictures-spares`, which also draws the top (`runs/fsc_top_spares.png`).

| Figure | Release 1.1 | Release 1.2 base | ECO 1 | Target |
|---|---|---|---|---|
| Spare cells, share of the level's standard-cell area (finished database) | none | partition 2.42% (6,198 um2, 28 clusters, 448 cells), top 2.36% (9,076 um2, 41 clusters, 656 cells) | the same; 6 cells in use in the partition, 6 at the top | about 2% (1 to 3%) at each level |
| Largest register distance to a complete spare cluster | none | partition 178.5 um, top 169.0 um | the same | at most 200 um at each level |
| Partition utilization, final database | 51.2% | 51.8% | 51.8% | 52 +/- 1.5% |
| Global-route overflow before detailed routing | 0 at both levels | 0 at both levels | no global route of the whole level | 0 |
| Setup slack, slow corner (sign-off) | partition +0.301 ns, top +0.357 ns | partition +0.191 ns, top +0.192 ns | partition +0.191 ns, top +0.192 ns | at least +0.05 ns |
| Hold slack, fast corner (sign-off) | partition +0.057 ns, top +0.083 ns | partition **+0.040 ns (missed, open)**, top +0.097 ns | partition +0.040 ns, top +0.097 ns | at least +0.05 ns |
| Flat setup and hold slack on the sign-off outputs | +0.301 and +0.068 ns | +0.099 and **+0.040 ns (missed, open: the partition's hold path)** | +0.099 and +0.040 ns | at least +0.05 ns each |
| Routed `clk` register arrival spread, slow corner | partition 0.305 ns, top 0.253 ns, flat 0.436 ns | **partition 0.420 ns, top 0.505 ns, flat 0.623 ns (over 1.1's bars, open)** | the same | release 1.1's bars: at most 0.40 ns a level, 0.50 ns flat |
| Cells added, removed, resized, moved (`[frozen]`) | no ECO | -- | 0, 0, 0, 0 at both levels | 0 each |
| Nets rerouted (`[frozen]`) | every net in each closure round | -- | partition 22 of 14,692 (0.15%), top 18 of 23,374 (0.08%) | at most 2% of the level's nets |
| Layers that differ from the base GDS | no ECO | -- | partition: Metal1 to Metal5 and Via1 to Via4 only (Metal2 328 um2, Metal3 325 um2, Metal4 189 um2, Metal5 172 um2); top, with its partitions: the same layers (Metal2 1,488 um2, Metal3 1,445 um2, Metal4 818 um2, Metal5 711 um2) | metal and via only |
| Sign-off | SIGNOFF PASS, 29 and 30 checks | SIGNOFF PASS, 30 and 31 checks, the lock comparison among them | SIGNOFF PASS, 31 and 32 checks | SIGNOFF PASS |

Release 1.2's figures come from its release run of 3c55540: the sign-off
steps of the base and the ECO, the floorplan checks, the mask comparison,
flat timing and the clock figures (runs/release.rst); the overflow is the
route stage's in that run. Release 1.1's come from the release run of
4461cc3. Spare cells are counted apart from the design's own cells in the
cell counts of the targets table below; the sign-off cell area includes
them.

## Release 1.1: clock distribution

Each level's `clk` distribution is now designed by the flow's own clock
script (doc/specification.rst, Clock distribution): taps by region, a
buffered trunk, the tree builder below the taps only, and delay chains that
balance every branch to the latest one, with a partition's registers counted
from its clock pin by its timing view's latency. Release 1.0's figures are
`make clock-figures` on its release build (runs/clock_baseline.rst), and
release 1.1's are the same command in its release run
(runs/clock_first_tree.rst). Arrivals are late arrivals at the slow corner.

| Figure | Release 1.0 | Release 1.1 | Target |
|---|---|---|---|
| `clk` register arrival spread, own registers, routed | top 0.898 ns, partition 0.401 ns | top 0.253 ns, partition 0.305 ns | at most 0.40 ns at each level |
| `clk` register arrival spread, flat over the top and four partitions | 1.212 ns | 0.436 ns | at most 0.50 ns |
| Port skew, slow corner (sign-off) | partition 0.205 ns, top 0.449 ns | partition 0.127 ns, top 0.117 ns | at most 0.30 ns at each level |
| Hold buffers at the top, all stages | 1,686 | 94 | at most 421 |
| Top cell area (sign-off) | 417,051 um2 | 384,573 um2 | lower than 1.0 |
| Top power at the workload (sign-off) | 45.28 mW | 45.12 mW | lower than 1.0 |
| Global-route overflow before detailed routing | top 26, partition 0 | 0 at both levels | 0 at both levels |
| Worst setup and hold slack, both modes | partition +0.215 and +0.025 ns, top +0.180 and +0.069 ns, flat +0.209 and +0.025 ns | partition +0.301 and +0.057 ns, top +0.357 and +0.083 ns, flat +0.301 and +0.068 ns | at least +0.05 ns each |
| Sign-off of every specification target | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

The top's area fell by 32,478 um2, 25,970 of it hold buffers and 3,522
clock buffers. Its own cells draw 2.0 mW less, 1.92 mW of it clock power,
but each partition draws 0.46 mW more clock power for its 109 delay buffers,
so the top's total, which counts the four partitions, fell by 0.17 mW only.
The flat mean insertion delay is 3.31 ns against 3.69 ns.

## Targets and results

The hand-off of release 1.2 is the ECO 1 layout of both levels. Every
figure below comes from the release run of 3c55540 on that layout (its ECO
sign-off runs and its own checks), unless the last column names another
run. The commands in the last column are those of 3c55540; the ECO 1
targets among them are no longer on the main line. The builds of 4664a60, 6cfc1ba and 8624280 in the project's own build
folder gave the same layouts byte for byte, and the same figures. `runs/signoff.csv`, which `signoff run ...
--record` writes, holds the sign-off figures of the base and the ECO at
both levels. Figures that rest on the partition's abstract views are
estimates. Release 1.1's figures are in `runs/release.rst` and in the tables
above.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 480 M gates/s with 32 tones | 480.02 M gates/s, 32 tones playing | both ECO sign-off runs, bench run `test=workload`; the same on both final netlists (`make latency-eco1`) |
| Feedforward latency | at most 10 cycles | 10 cycles taken, 9 untaken | same runs, `test=feedforward` |
| Bench runs | all pass | 15 of 15 items at the partition and 16 of 16 at the top, the patched bench's ECO 1 runs among them, and 24 of 24 gate-level runs at each level | both ECO sign-off runs |
| Mutants, all and control | 85% and 70% caught | partition 29 of 30 and 20 of 20, top 30 of 30 and 20 of 20, on the patched RTL | same runs |
| Coverage, lines and branches | 90% | 100% and 100% at both levels, on the patched RTL | same runs |
| Partition setup, routed | WNS 0 or better | +0.191 ns (`instruction[36]` to the instruction register's clock gate) | partition ECO sign-off run |
| Partition hold, routed | 0 or better | +0.040 ns (fast corner, `load_data[50]` to `u_frame.u_frame_low.u_sram/A_DIN[26]`); release 1.2's own bar of +0.05 ns is missed (open) | same run |
| Partition routing, antenna, DRC and LVS | clean | clean | same run |
| Partition port skew | at most 0.5 ns | 0.184 ns (slow corner, 1,598 port registers) | same run |
| Partition slew and capacitance | within the cells' and SRAMs' limits | no pin over; worst SRAM input slew 0.477 ns against 0.5952 ns, worst SRAM output 50.97 fF against 64 fF (slow corner) | same run |
| Partition clock slew | at most 150 ps at typical | 37.0 ps | same run |
| Partition power and static IR drop | IR drop 1.5% | 8.73 mW, 0.056% on VDD, 0.055% on VSS | same run |
| Partition utilization | 52 +/- 1.5% at the final database | 51.8% | same run; `make check-floorplan-eco1` in the release run |
| Partition outline | die area at most 1,520,000 um2, at most 1.4:1 | 1,263.4 x 1,194.5 um, 1,509,058 um2, 1.06:1 | same run |
| Top setup, slow corner | WNS 0 or better | +0.192 ns (`gen_ready_i[2]` to a crossbar buffer's clock gate) | top ECO sign-off run |
| Top hold | 0 or better | +0.097 ns at the fast corner (a crossbar buffer's data register to the next one's scan input) | same run |
| Top recovery | 0 or better | +1.636 ns (func, slow corner) | same run |
| Top routing, antenna, DRC and LVS | clean | clean | same run |
| Top port skew | at most 0.5 ns | 0.204 ns (clk, slow corner, 941 port registers), 0.089 ns (ctl_clk, 90) | same run |
| Top clock slew | at most 150 ps at typical | 68.3 ps | same run |
| Top slew and capacitance | within the cells' limits | no pin over; worst 2.332 ns against 2.507 ns and 287.6 fF against 300 fF (slow corner) | same run |
| Top power and static IR drop | IR drop 1.5% | 45.31 mW, 0.142% on VDD, 0.126% on VSS (the partition's own drop of 0.056% comes on top) | same run |
| Top outline | die area at most 7,620,000 um2, at most 1.4:1 | 2,586.7 x 2,918.2 um, 7,548,463 um2, 1.13:1 | same run; `make check-floorplan-top` in the release run |
| Flat timing on sign-off outputs | no negative slack | slow corner setup +0.099 ns, hold +0.239 ns; fast corner setup +1.942 ns, hold +0.040 ns; shift mode +14.566 and +17.173 ns setup, the same hold | `flat-timing-eco1` in the release run |
| clk and ctl_clk mean register arrival | equal | 3.122 and 3.285 ns (slow), 1.350 and 1.368 ns (fast) | top ECO sign-off run |
| Channels between partitions | at most 40 um | 39.84 um | `make check-floorplan-top` in the release run |
| Cells, signed off | about 76,000 placed cells planned | placed cells without fill and spares: partition 14,504, top 26,097; logic cells (the clock figures' class, flip-flops included): partition 8,514, top 15,765; spare cells apart: partition 448, top 656 | both ECO sign-off runs; `clock-figures-eco1` in the release run |
| Withdrawn SRAM shapes | none in any view or netlist | none | `make check-withdrawn` in the release run |
| Scan chains | every chain shifts, and unloads its reset values | 4 of 4 in the partition (2,006 flops), 16 of 16 through the partitions in the top (10,685 flops), on the ECO databases; spare flip-flops, the stall flag's among them, are in no chain | `scan-shift-eco1` in the release run |
| Unknown outputs after reset | none | none in 2,096 checks, on the patched RTL | `four-state-eco1` in the release run |
| Stricter antenna probe | ratio at most 220 where the probe flags | **worst 226.3 (open)**: in the partition 4 gates over 200, the worst two 226.3 on Metal4 inside `u_frame.u_frame_low.u_sram`, the same in the base and the ECO; at the top 6 over 200, the worst the same partition gates (release 1.1: worst 209.6 at both levels) | `scripts/antenna_probe.sh` on the GDS files of the ECO build of 8624280 and on the partition's base GDS of the build of 4664a60 |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS: ECO 1 31 checks and the base 30, in `make signoff` and with `--release` | `make signoff` and `--release` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS: ECO 1 32 checks and the base 31, in `make signoff` and with `--release` | `make signoff` and `--release` |

## Status

The signed-off release is 1.2, commit 3c55540. Its release run, `make
signoff` in a clean clone of that commit beside the locked limits, so that
the sign-off command's lock comparison ran, rebuilt both levels of the base
from the kit to GDS, made ECO 1 on them, and passed all 32 steps: sign-off of
the base and the ECO at both levels, the mask comparison, the floorplan,
withdrawn-shape, scan shift and four-state checks, flat timing, the clock
figures and the exception trace on the base and the ECO, the integration
figures, the latency runs on the final netlists and the hand-off views.
`signoff run signoff/NAME.toml --release` then passed on all four
configurations (runs/release.rst).

Release 1.3 is not signed off. The figures of its attempts, in the table of
release 1.3 above, come from builds of the main line in the project's own
build folder (runs/power.rst, runs/core_reset_flag.rst); no release run of
1.3 has been made. The figures of this README come from the build of
5cb97ff, whose partition was signed off with the same figures as at 1029489
and whose top was signed off at bd28aa3. Both levels pass sign-off, and five
targets of release 1.3 are still missed (`signoff/pending`).

Closed: the specification and interface, the reference model, the RTL of both
levels with `TONE_SLOTS` at 12, including the second plan review's findings
(tone slots held until their generator takes the descriptor, shot end waiting
for measurement results, loads refused per partition, resets synchronized on
assertion), the self-checking bench (twelve runs at both levels, every
control mutant caught), the kit set-up with the withdrawn-shape check, the
constraints of both modes at both levels, the scan shift, four-state, flat
timing and clock figure scripts with their self-tests, both levels to GDS
and through sign-off, the designed clock distribution of both levels, the
hand-off views (`make handoff`), the integration notes (doc/integration.rst)
and the rebanking record (runs/rebanking.rst). The RTL was frozen at commit
740bfe8 until release 1.3, which folds ECO 1 into it (5b4b0e9) and adds clock
gates for power (runs/power.rst). Release 1.2 closes the spare cells of
both levels (mix, placement by region, reach and share checked by the
floorplan checks), ECO 1 in metal alone at both levels with its sign-off
configurations, mask comparison and patched bench, and the trace of every
excepted endpoint to its exception (runs/constraints.rst).

So far release 1.3 closes the fold of ECO 1 into the RTL, bench, cases and
model (the case generator writes the 85 committed cases unchanged), the stall
flag's flip-flop in a scan chain (the partition's 4 chains and the top's 16
shift in the second attempt), the power breakdown script with its self-test,
the baseline's breakdown and the plan, the power goals of both levels, which
the second attempt meets (2.889 mW against 5.4 mW, 15.782 mW against
28.7 mW), and its spread, port skew, slew, setup and hold at each level.
It also closes the core reset's hand-over to the AXI slave, with its two
bench cases and its layout, signed off at both levels with the top's loads
mended by a spare buffer (runs/core_reset_flag.rst), the interface
document's stop rule with the shot port, register and AXI slave rules that
it left open, and the TopMetal2 strap space of the kit's rule TM2.bR, with
its own check (runs/top_strap_spacing.rst).

Open:

- Release 1.3 has no release run, no hand-off and no `--release` verdict.
  Its integration notes and the pictures in this README still give release
  1.2's figures, apart from the supply straps' places in the notes;
  `runs/fsc_top_reset_mend_spares.png` shows the reset mend's top and
  `runs/fsc_top_straps.png` a corner of the build of 5cb97ff.
  `runs/signoff.csv` holds the partition's sign-off at 1029489 and the
  top's at bd28aa3.
- The second attempt misses five targets, each for the second time, and
  the reset mend's build and the build of 5cb97ff miss them again (the
  latest figures first, the reset mend's in parentheses). Each stands in
  `signoff/pending` with its figure and cause:
  - flat spread 0.615 ns (0.614 ns) against 0.50 ns: the top balances each
    partition's clock pin to the mean of its view's earliest and latest
    register latency, and the partitions' latest registers arrive at
    3.493 ns against the top's latest at 3.104 ns;
  - flat hold +0.044 ns (+0.040 ns) against +0.05 ns, at the fast corner on
    the top's `gen_desc_o` output ports (`gen_desc_o[771]`), which the top's
    own sign-off reads at +0.080 ns or more;
  - the top's 99 hold buffers (107) against the baseline's 61; of the reset
    mend's 107, 40 sat between an input port and its input buffer and 23 on
    the partitions' result pins;
  - the top's cell area, 395,929 um2 (396,109 um2) against release 1.2's
    393,424 um2, with 60 clock gates against 23 and their enables;
  - the partition's global-route overflow of 1 (below).

  A trial that balanced the partitions' pins to their views' latest clock
  latency delayed the top's other branches to match (mean insertion 3.186
  to 3.684 ns at the clock stage, over the 0.2 ns allowed) and was stopped
  (runs/power.rst): the flat spread is bound by the trunk's latency to the
  partitions' pins and the partition's own insertion delay. No third
  attempt has been made at any of the five.
- At global route, the control clock's registers came 0.26 ns after the core
  clock's in the last trial, since its 1,100 um root net routes slower than
  estimated; stations on that net did not help and were taken out. At
  sign-off they arrive at 3.007 to 3.111 ns, inside the core clock's 2.913
  to 3.140 ns, and the hold repair covers the crossings.
- At the top, five mutants survive the sign-off's draw on the second
  attempt's RTL (28 of 30 and 17 of 20 caught, over the bars), and the same five on the reset mend's: a started
  flag of partition 3's slot 7, a result flag's lost reset that the prover
  left undecided, each half of one port group's compare in two partitions,
  and a readout lane mutant that the lane gates now hide.
- The partition's route stage reroutes the repaired netlist with an overflow
  of 1 in the port band (Metal4, gcell (88, 2) in the second attempt), where
  the 32 result port gates' trees run on Metal4 and Metal5 with every clock
  net. The flow now lets such a route go on to
  detailed routing with its congested guides cleared
  (`ROUTE_ALLOW_OVERFLOW`), and detailed routing ended clean. In the reset
  mend's build the groute stage's global route overflowed by 1 as well. The
  target of no overflow is missed.
- Release 1.2's partition hold of +0.040 ns (`signoff/pending` of 3c55540)
  came from the closure round's hold repair, which read
  `u_frame.u_frame_low.u_sram/A_DIN[26]` at +0.112 ns on a placement
  estimate of a net that it had touched and put back, against +0.052 ns
  extracted. The round now gives a delay cell to each endpoint read so with
  its path unchanged; the first attempt's partition ends at +0.082 ns, and
  the pending row is removed.
- Release 1.2's spread regression was traced on its databases: the tree
  builder moved the bank channel taps and clock gates to the middle of their
  sinks (a tap from the channel's mouth at x = 775 um to 397 um), and the
  trunk's first nets routed round a full Metal4 column to the core's east
  edge, at about twice their estimated load (`clk_trunk_0_net` 1,742 um).
  The partition now holds its taps and gates in place while the trees are
  built. The baseline, whose floorplan freed Metal4 beside the banks, routed
  at 0.197, 0.235 and 0.289 ns already. Whether the spare cells tipped 1.2
  was not shown, since no 1.1 database was at hand.
- The stricter antenna probe's 226.3 in release 1.2 was the frame bank's
  `B_ADDR[1]`, driven from 850 um with no diode. OpenROAD's antenna check
  leaves out the SRAM pin's own Metal2 (a ratio of 56.9 there), so the flow
  never repaired it. The partition now places a diode beside each SRAM input
  driven from over 100 um. The probe flags no gate in the first attempt's
  partition GDS, nor in the baseline's, which has no such diodes, so the
  diodes' own effect is not shown, nor in the second attempt's. On the
  second attempt's top GDS the probe flags 2 gates in the central strip at
  x = 328 um, at a ratio of 200.4 (Metal3), within the allowance of 220.
- The sign-off's power run adds each flip-flop clock pin's unconditional
  internal power group to its conditional ones, so a free-running
  `sg13g2_sdfrbpq_1` counts 0.0406 pJ a cycle against 0.0215 pJ by the
  Liberty states (runs/power.rst). The goals are set on the sign-off's
  figure as it stands. This was inferred from the figures; the power tool's
  source was not read.
- The partition's clock stage estimates its registers at 1.743 to 1.880 ns
  and the route gives 1.898 to 2.203 ns in release 1.1 (release 1.0: 1.439
  to 1.676 and 1.665 to 2.066 ns; release 1.2: up to 1.895 and 1.909 to
  2.328 ns). The clock wires' capacitance now matches the
  extraction and no tree net crosses the macro column, but the router still
  takes the bank channels' trees and the trunk's first nets round the
  column. Neither a spine 120 um further east nor balancing again on the
  global routes brought the routed spread under 0.275 ns
  (runs/clock_first_tree.rst).
- The base's closure rounds at both levels still route every net again,
  as in release 1.1. The metal-only ECO stage no longer does: it holds
  every kept net, router patches included, as special wiring while the
  router runs, so that the router never reads a kept path, and routes only
  the nets it changed and the few kept nets whose shapes block a changed
  pin (22 and 18 nets in ECO 1). DRT-1010 comes from the router's reader
  of a kept wire, which joins the legs of a path point with an extension
  after a turn into one diagonal segment; the ECO stage's check of every
  wire found no such wire in either level's 1.2 database, so its cause in
  release 1.1's rounds was not seen again (runs/eco1.rst). repair_timing
  cannot buffer on the routed top (RSZ-0075, RSZ-0074), so the top sizes
  only, after buffering weak drivers of heavy nets itself.
- Buffer removal after the global route crashed (signal 11 in
  `GlobalRouter::removeNet`), so the top keeps the rebuffer chains that
  setup repair strings on the global routes (21 in the release run).
- Once routed, `ctl_clk`'s registers are clocked 0.096 ns after `clk`'s at
  the slow corner, against 0.027 ns at the clock stage, where the flow
  balances the two. The cross-domain slacks include it (doc/integration.rst).
- The top's input hold is repaired 0.1 ns past its budget for flat timing,
  where the partitions' registers are clocked up to 0.09 ns before the top's.
- A rebuild reproduces 27 of the 30 hand-off files byte for byte, the GDS
  and SPEF files among them (release 1.1 and 1.2 alike). The top's three Liberty
  views list the `clk` and `ctl_clk` arcs of some pins in a run-dependent
  order (`write_timing_model`); sorted, they are the same
  (runs/release.rst).
- Each ECO round repairs to margins (partition 90%, top 95% of the cells'
  limits). A driver that is already an `sg13g2_buf_16` gets an
  `sg13g2_buf_8` beside it when its net is over a limit, which drives the
  wire more weakly.
- One partition mutant survives the sign-off mutation run: a slot's waiting
  flag that is never reset cannot be seen by the benches, because a take
  always sets the flag and the slot's clock runs only while it is taken or
  busy. The scan shift check's unload after reset catches it in the netlist.
- The generator port registers sit in an array about 350 um deep, not within
  50 um of their pins as planned, because their area does not fit a 50 um
  band (runs/top_placement.rst). The AXI output registers sit in the strip,
  about 1.2 mm from their pins in the north channel, with repeaters between,
  and not near the pins as planned. Their port budgets are met.
- A gate-level simulation that starts in reset, with random register values,
  needs a reset edge: the reset synchronizers' stages can start low, and a
  clock-gated register then sees neither a clock nor a reset edge. The bench
  therefore releases both resets for eight cycles before asserting them.
- The partition's abstract carries no antenna values and the kit's
  fast-corner SRAM views are characterized at -55 C against -40 C for the
  cells (doc/integration.rst). Neither level's sign-off checks metal
  density, and in a release run the sign-off's DRC leaves out the kit's
  extra rules for designs of over 10,000 cells. Nor does the sign-off judge
  the kit's recommended rules: `make check-tm2-space` stands in for TM2.bR
  at the top, and the others, for npn transistors and MIM capacitors, were
  not run on either level's GDS.

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off command),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the
IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with OpenROAD-flow-scripts'
platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition flow through placement, the early sign-off runs, the floorplan, spare, withdrawn-shape, scan shift and four-state checks, the hand-off SPEF copy, the mask comparison and the pin comparison with their self-tests, and the TopMetal2 space check's self-test |
| `make kit` | the run-time copy of the platform without the withdrawn shapes |
| `make place-partition` | synthesis, floorplan, power grid, scan and placement of the partition |
| `make place-top` | the same for the top, on the partition's abstract views |
| `make signoff` | every level to GDS from a clean checkout, the sign-off command at each level, the project's own checks, both levels' power breakdown with its self-test, the integration figures, the latency runs on the final netlists and the hand-off views, with a verdict table in `build/release/` |
| `make clock-figures` | register clock arrival at each level and flat, the sign-off clock figures and the cells by class, in `build/checks/clock_figures/` |
| `make integration-figures` | the top's cross-domain, reset-bound and port-group slacks on its sign-off layout, in `build/integration/figures.txt` |
| `make latency` | the rebanking latencies and throughput on the RTL and on both final netlists (`runs/rebanking.rst`) |
| `make check-tm2-space` | the kit's TopMetal2 space beside wide lines (TM2.bR) on the top's GDS, as the rule is written; `make check-tm2-space-selftest` plants pairs and bad inputs |
| `make compare-masks` | the layer-by-layer comparison of a base and an ECO GDS (`COMPARE_MASKS_BASE`, `COMPARE_MASKS_ECO`), which fails on any change outside metal and via layers |
| `make power-breakdown` | a sign-off run's power by class, clock part, unit and register group, with the registers' clock-pin power from the Liberty energies (`POWER_LEVEL`, `POWER_SIGNOFF_OUT`); `make power-breakdown-selftest` feeds it ten bad inputs |
| `make trace-exceptions` | every excepted endpoint of the top's sign-off run traced to the exceptions that select it (`runs/constraints.rst`) |
| `make pictures-spares` | both levels' finished layouts with their spare clusters marked |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF and SDC of both levels' finished layouts in `build/handoff/` |

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the design review in `doc/design_review.rst`, and the run
records in `runs/`.
