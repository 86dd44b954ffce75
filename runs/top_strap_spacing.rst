TopMetal2 strap space at the top
================================

The top's supply straps broke one of the kit's recommended rules, TM2.bR:
beside a TopMetal2 line wider than 5.0 um, over a parallel run of more than
50.0 um, the space is at least 5.0 um. The grid drew each VDD and VSS pair of
10 um straps 4.0 um apart, over the whole 2,586.72 um width of the die, so
each of the 58 pairs broke the rule once. The sign-off command does not judge
TM2.bR, and its DRC passed on every build of the top.

Cause
-----

``flow/fsc_top/pdn.tcl`` gave the TopMetal2 straps ``-spacing 4.0``, which
meets the layer's plain space of 2.0 um (TM2.b) but not the space beside a
wide line. The TopMetal1 straps, 2.2 um wide, are not wide lines, and
TopMetal1 has no such rule.

The kit's DRC deck has the rule in its TopMetal2 table when its recommended
rules are on, but measures TopMetal2 against the layer's own wide part
(``sep``), and that finds no pair of two wide lines. On a planted pair of
10 um lines 4 um apart over 100 um the deck's TopMetal2 table reported no
TM2.bR marker, and a 3 um line 4 um beside a 10 um one gave one. Run on a
GDS of the top's power grid stage with the old spacing, the deck reported no
TopMetal2 marker at all.

Change
------

The strap space is a setting now, ``SUPPLY_STRAP_SPACING = 5.0`` in
``flow/fsc_top/config.mk``. The VSS straps stay centred at
y = 21.34 + 50\ *k* um and the VDD straps move from 35.34 + 50\ *k* to
36.34 + 50\ *k* um, so each pair has 5.0 um between its straps and 25.0 um to
the next pair. The grid's vias to TopMetal1 and the partitions' pins move
with the VDD straps; no signal routes on TopMetal2.

``make check-tm2-space`` measures the rule as written on the top's GDS
(``scripts/check_tm2_wide_space.py``). It takes every TopMetal2 space under
5.0 um whose edges project onto each other by more than 50.0 um, keeps each
pair with an edge on a part wider than 5.0 um, and fails on any. It also
fails on a missing file, a missing top cell and a layout without TopMetal2.
The partition draws no TopMetal2, so the check runs on the top alone.
``make check-tm2-space-selftest`` plants six pairs (wide at 4 and 5 um,
wide beside narrow, a short run, two narrow lines, and a wide line split in
two pieces) and the three bad inputs, and expects each result; ``make ci``
runs it, and the release run runs the check after the top's GDS.

On GDS files streamed from the top's power grid stage, built in a scratch
folder at each spacing::

  spacing 4.0: check_tm2_wide_space: TM2.bR 4.000 um over 2586.72 x 4.00 um at (1293.36, 28.34)
               ... 58 markers, one for each pair
  spacing 5.0: check_tm2_wide_space: PASS no TM2.bR marker in fsc_top

The 58 markers at spacing 4.0 lie at x = 1,293.36 um, the middle of the
die's width, and y = 28.34 + 50\ *k* um, the middle of each pair's space.

Build
-----

Both levels were built again from the kit in the project's build folder at
5cb97ff. The partition's inputs are those of the reset mend's build; its
sign-off (``signoff run signoff/fsc_partition.toml``, not recorded) passed
30 checks with the same figures: setup +0.137 ns, hold +0.081 ns, 2.889 mW,
278,850 um2. The top was built from its floorplan on, and signed off at
bd28aa3 with ``--record``, which wrote ``runs/signoff.csv``.

The top's global route had no overflow, and its detailed route and both
closure rounds ended with no violation. Its finish stage found no output
above 98% of its load limit, so no spare buffer took loads this time. The
final GDS passes ``make check-tm2-space``, with 116 TopMetal2 straps, VSS
at y = 16.34 to 26.34 um and VDD at 31.34 to 41.34 um in the first pair.
``runs/fsc_top_straps.png`` shows the die's south-west corner, 160 x 120 um,
with TopMetal1 and TopMetal2 alone (``make pictures-straps``).

================================== ======================= =======================
Figure                             Reset mend (19ccf1f)    Straps 5.0 um apart
================================== ======================= =======================
Top sign-off                       PASS, 30 checks         PASS, 30 checks
Top setup / hold                   +0.336 / +0.094         +0.378 / +0.080
Top power                          15.898 mW               15.901 mW
Top clock class                    3.042 mW                3.046 mW
Top static drop, VDD / VSS         not read                0.105% / 0.079%
Top cell area                      396,109 um2             395,929 um2
Top hold buffers                   107                     99
Top register spread, slow corner   0.237 ns                0.226 ns
Top port skew, slow corner         0.104 ns                0.097 ns
Top clock slew, typical corner     61.6 ps                 59.2 ps
Flat setup / hold                  +0.085 / +0.040         +0.127 / +0.044
Flat spread, slow corner           0.614 ns                0.615 ns
Mean flat insertion delay          3.239 ns                3.243 ns
Stricter antenna probe, top        no gate flagged         no gate flagged
Mutants caught, all and control    28 of 30, 17 of 20      28 of 30, 17 of 20
================================== ======================= =======================

Slack is in ns. The figures of the new build come from its sign-off run,
``make clock-figures``, ``make flat-timing``, ``make power-breakdown
POWER_LEVEL=top`` and the stricter antenna probe. The two layouts differ
beyond the straps: the closure rounds repaired other paths and added other
hold buffers. Where the two builds first part was not traced, because the
reset mend's databases are not in this build folder; the strap space is
the only change in the flow's inputs.

Also run on the final top and passed: ``make check-withdrawn``, ``make
check-floorplan-top`` (spares 2.35% and 172.1 um, no spare in use, channels
39.84 um), scan shift of the top (16 chains through the partitions, 10,689
flops), ``make integration-figures``, ``make trace-exceptions`` (5,342
excepted endpoints traced) and ``make latency``. The partition's own checks
were not run again on this build, since its layout inputs are unchanged.

Still missed, as in the reset mend's build, and listed in
``signoff/pending``: flat spread (0.615 ns against 0.50 ns), flat hold
(+0.044 ns against +0.05 ns, on ``gen_desc_o[771]``), the top's hold
buffers (99 against 61), the top's cell area (395,929 against 393,424 um2)
and the partition's global-route overflow of 1.
