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

Release 1.0 is commit 7b1f8c4. The picture shows its top, drawn from the
release run's GDS with the four partitions' own layout in it: the SRAM pairs
in each partition's outer column, the readout, crossbar and generator logic
in the central strip, and the TopMetal2 supply straps across the whole die.
The partition alone is in `runs/fsc_partition_gds.png`. Both pictures are
drawn by `make pictures-gds` (`scripts/layout_picture.py`).

## Targets and results

Every figure below comes from the release run of 7b1f8c4, unless the last
column names another run: `make signoff` in a clean clone of bf81652, moved
on to 7b1f8c4, which changes only `runs/signoff.csv`, before its sign-off
steps read it, followed by `signoff run signoff/NAME.toml --release` at both
levels (runs/release.rst). `runs/signoff.csv`, which `signoff run ... --record` writes,
holds both levels' sign-off figures of these layouts. Figures that rest on
the partition's abstract views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 480 M gates/s with 32 tones | 480.02 M gates/s, 32 tones playing | both sign-off runs, bench run `test=workload`; the same on both final netlists (`make latency`, runs/rebanking.rst) |
| Feedforward latency | at most 10 cycles | 10 cycles taken, 9 untaken | same runs, `test=feedforward` |
| Bench runs | all pass | 15 of 15 items at the partition and 16 of 16 at the top, and 24 of 24 gate-level runs at each level | both sign-off runs |
| Mutants, all and control | 85% and 70% caught | partition 29 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | same runs |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | same runs |
| Partition setup, routed | WNS 0 or better | +0.215 ns (`instruction[43]` to the lower program bank's `A_MEN`) | partition sign-off run |
| Partition hold, routed | 0 or better | +0.025 ns (fast corner, `load_data[50]` to the lower frame bank's `A_DIN[26]`) | same run |
| Partition routing, antenna, DRC and LVS | clean | clean | same run |
| Partition port skew | at most 0.5 ns | 0.205 ns (slow corner, 1,597 port registers) | same run |
| Partition slew and capacitance | within the cells' and SRAMs' limits | no pin over; worst SRAM input slew 0.497 ns against 0.5952 ns, worst SRAM output 54.35 fF against 64 fF (slow corner) | same run |
| Partition clock slew | at most 150 ps at typical | 55.8 ps | same run |
| Partition power and static IR drop | IR drop 1.5% | 8.26 mW, 0.13% on VSS, 0.07% on VDD | same run |
| Partition utilization | 52 +/- 1.5% at the final database | 51.2% | same run; `make check-floorplan` in the release run |
| Partition outline | die area at most 1,520,000 um2, at most 1.4:1 | 1,263.4 x 1,194.5 um, 1,509,058 um2, 1.06:1 | same run |
| Top setup, slow corner | WNS 0 or better | +0.180 ns (`gen_ready_i[7]` to `desc_start[18]`) | top sign-off run |
| Top hold | 0 or better | +0.069 ns at the fast corner (a crossbar buffer's data register to the next one's scan input) | same run |
| Top recovery | 0 or better | +1.375 ns (func, slow corner) | same run |
| Top routing, antenna, DRC and LVS | clean | clean | same run |
| Top port skew | at most 0.5 ns | 0.449 ns (clk, slow corner, 941 port registers), 0.029 ns (ctl_clk, 90) | same run |
| Top clock slew | at most 150 ps at typical | 58.4 ps | same run |
| Top slew and capacitance | within the cells' limits | no pin over; worst 2.296 ns against 2.507 ns and 278.8 fF against 300 fF (slow corner) | same run |
| Top power and static IR drop | IR drop 1.5% | 45.28 mW, 0.116% on VDD, 0.133% on VSS (the partition's own drop of 0.13% comes on top) | same run |
| Top outline | die area at most 7,620,000 um2, at most 1.4:1 | 2,586.7 x 2,918.2 um, 7,548,463 um2, 1.13:1 | same run; `make check-floorplan-top` in the release run |
| Flat timing on sign-off outputs | no negative slack | slow corner setup +0.209 ns, hold +0.194 ns; fast corner setup +2.007 ns, hold +0.025 ns; shift mode +14.350 and +17.154 ns setup, the same hold | `make flat-timing` in the release run |
| clk and ctl_clk mean register arrival | equal | 3.797 and 3.794 ns (slow), 1.646 and 1.632 ns (fast) | top sign-off run |
| Channels between partitions | at most 40 um | 39.84 um | `make check-floorplan-top` in the release run |
| Cells, signed off | about 76,000 placed cells planned | logic cells without buffers and ties: partition 8,538, top 15,789, four partitions and the top 49,941; placed cells without fill: partition 14,454, top 28,124 | both sign-off runs |
| Withdrawn SRAM shapes | none in any view or netlist | none in 228 files | `make check-withdrawn` in the release run |
| Scan chains | every chain shifts, and unloads its reset values | 4 of 4 in the partition (2,006 flops), 16 of 16 through the partitions in the top (10,685 flops), each register cleared by reset except those listed in `scripts/scan_shift/registers_without_reset.txt` | `make scan-shift-partition` and `make scan-shift-top` in the release run |
| Unknown outputs after reset | none | none in 2,096 checks | `make four-state` in the release run |
| Stricter antenna probe | ratio at most 220 where the probe flags | worst 202.9 at the top (10 gate polygons over 200) and 202.8 in the partition (4 over 200) | `scripts/antenna_probe.sh` on both GDS files of the release run's layouts |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks, in `make signoff` and with `--release` | `make signoff` and `--release` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks, in `make signoff` and with `--release` | `make signoff` and `--release` |

## Status

Release 1.0 is commit 7b1f8c4. Its release run, `make signoff` in a clean
clone of bf81652 that was moved on to 7b1f8c4 (only `runs/signoff.csv`
differs) before its sign-off steps, rebuilt both levels from the kit to GDS
and passed every step:
sign-off at both levels (SIGNOFF PASS), the floorplan, withdrawn-shape, scan
shift and four-state checks, flat timing, the integration figures, the
latency runs on the final netlists and the hand-off views. `signoff run
signoff/NAME.toml --release` then passed at both levels (runs/release.rst).
The tag `v1.0` marks the commit.

Since the release run of 570f97e, whose sign-off failed at each level on one
miss, the flow has changed as follows (runs/top_seventh_pass.rst):

- Each ECO round buffers the SRAM inputs whose slew is over nine tenths of
  the SRAM tables' range, the partition's rounds repair slew and load to
  nine tenths of the cells' limits and leave clock nets alone, and the top's
  clock-slew edit keeps 15% of its limit.
- The partition's ECO rounds estimate each net that they touch from
  placement, so that their hold repair sees the loads of the rounds' own
  buffers; the second round then mended a -0.102 ns miss at an SRAM data
  pin that the first round's route had left.
- The top's global-route stage keeps the rebuffer chains of its setup
  repair, since their removal crashed, and bypassing them by hand left weak
  gates on long wires (-7.514 ns).
- The top's global routing goes on past overflow, as the partition's does.

Closed: the specification and interface, the reference model, the RTL of both
levels with `TONE_SLOTS` at 12, including the second plan review's findings
(tone slots held until their generator takes the descriptor, shot end waiting
for measurement results, loads refused per partition, resets synchronized on
assertion), the self-checking bench (twelve runs at both levels, every
control mutant caught), the kit set-up with the withdrawn-shape check, the
constraints of both modes at both levels, the scan shift, four-state and
flat timing scripts with their self-tests, both levels to GDS and through
sign-off, the hand-off views (`make handoff`), the integration notes
(doc/integration.rst) and the rebanking record (runs/rebanking.rst). The RTL
is frozen at commit 740bfe8: it has not changed since.

Open:

- The top's ECO cannot keep the wires of the nets that it does not touch:
  the detailed router stops on DRT-1010 on its own wires at port and
  partition pins, so each round routes every net again. In the runs of
  runs/top_seventh_pass.rst a round's route moved the top's setup by
  0.605 ns, and the partition's hold at an SRAM data pin by 0.216 ns, from
  what the round had judged. Two rounds reach the figures above.
  repair_timing cannot buffer on the routed top (RSZ-0075, RSZ-0074), so the
  top sizes only, after buffering weak drivers of heavy nets itself.
- The top's clock tree spreads the core registers' arrivals over 1.22 ns at
  the slow corner in this layout (0.86 ns in the layout of 570f97e). The
  generator port registers are then clocked early against the output
  budget's reference register, and the global-route stage's hold repair adds
  about 1,000 buffers, most of them at the generator outputs, which leave
  26 of global-route overflow beside the generator port array. The top's
  global routing therefore goes on past overflow, and the detailed router
  clears it. Port skew is 0.449 ns against 0.5 ns.
- Buffer removal after the global route crashed (signal 11 in
  `GlobalRouter::removeNet`), so the top keeps the rebuffer chains that
  setup repair strings on the global routes.
- The partition's hold at the SRAM data pins ends at +0.025 ns: each ECO
  round routes every net again, and a net's extracted load moved by up to
  0.14 pF between routes. The partition's rounds estimate the nets that
  they touch from placement.
- The partitions' registers are clocked 0.17 to 0.64 ns before the top's
  own at the slow corner. The top's input hold is repaired 0.25 ns past its
  budget to cover this when timed flat; the tree itself was not changed.
- Each ECO round repairs to margins (partition 90%, top 95% of the cells'
  limits). A driver that is already an `sg13g2_buf_16` gets an
  `sg13g2_buf_8` beside it when its net is over a limit, which drives the
  wire more weakly.
- The clock tree is most of the partition's growth from placement. A tree on
  `sg13g2_buf_8` took 9,000 um2 less but broke the port skew and clock slew
  limits after routing.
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
  extra rules for designs of over 10,000 cells.

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off command),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the
IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with OpenROAD-flow-scripts'
platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition flow through placement, the early sign-off runs, the floorplan, withdrawn-shape, scan shift and four-state checks with their self-tests |
| `make kit` | the run-time copy of the platform without the withdrawn shapes |
| `make place-partition` | synthesis, floorplan, power grid, scan and placement of the partition |
| `make place-top` | the same for the top, on the partition's abstract views |
| `make signoff` | every level to GDS from a clean checkout, the sign-off command at the partition and then the top, the project's own checks, the integration figures, the latency runs on the final netlists and the hand-off views, with a verdict table in `build/release/` |
| `make integration-figures` | the top's cross-domain, reset-bound and port-group slacks on its sign-off layout, in `build/integration/figures.txt` |
| `make latency` | the rebanking latencies and throughput on the RTL and on both final netlists (`runs/rebanking.rst`) |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF and SDC of both levels in `build/handoff/` |

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the design review in `doc/design_review.rst`, and the run
records in `runs/`.
