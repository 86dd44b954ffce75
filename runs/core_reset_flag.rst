Core reset and the AXI slave
============================

Two faults in how the AXI slave on ``ctl_clk`` learns that the core is in
reset broke the interface document's rules (Resets): "While ``STATUS`` bit 0
reads 1, every core-domain access returns SLVERR with no effect" and
"Accesses started after ``STATUS`` reads 0 complete normally."

A write refused after a short reset was carried out
---------------------------------------------------

After a core reset of three cycles, the minimum, the core-in-reset flag
reached the slave only once the core was out of reset. The loader armed at
the first edge at which it saw the request low after the release. The slave,
still reading the flag's old value, raised a request for a write, the
loader took it and wrote partition 0's program word with the low half from
the holding register that the reset had cleared, and the slave then ended
the access with SLVERR when the flag arrived. The bench's new case
``resetwrite`` (phase 0) showed it on the RTL of c5869d9::

  BENCH FAIL cycle 189: write refused with SLVERR took effect: word 5 reads
  33333333_00000000, expected 22222222_11111111 (rst_n low 3 cycles, write
  taken in cycle 151)

The loader now stays in its release state until its own flag has fallen,
two ``clk`` cycles after the core reset is released (``rtl/fsc_loader.sv``).
A ``ctl_clk`` edge takes the flag into the synchronizer's first stage within
two ``clk`` edges of the reset taking effect, and the reset lasts at least
three cycles, so a request raised on the flag's old value is already high
when the flag falls. The loader lets it go, and the slave ends it with
SLVERR at the next ``ctl_clk`` edge. The case writes at each of the first
five ``ctl_clk`` edges after ``rst_n`` rises, for resets of 3 to 6 cycles
and both phases. Edges 1 to 4 now give SLVERR with the word unchanged, and
edge 5 gives OKAY with the word written.

STATUS read 0 while the core was in reset
-----------------------------------------

The control reset cleared the flag's synchronizer to 0, which reads as "not
in reset", so after a control reset ``STATUS`` read 0 until the core's flag
had crossed again, and the access that followed was refused. The new case
``resetstatus`` releases ``ctl_rst_n`` 8 cycles after both resets fall and
``rst_n`` 5, 20 or 40 cycles later, and polls ``STATUS``. On the RTL of
c5869d9 it gave 8 errors at each phase, among them::

  BENCH FAIL cycle 71: STATUS bit 0 read 0 at ctl_clk edge 35, but it must read 1 until edge 38, the fourth after rst_n rose
  BENCH FAIL cycle 77: SHOT_LENGTH read taken at ctl_clk edge 38 returned SLVERR, but an access started after STATUS reads 0 must complete normally
  BENCH FAIL cycle 117: STATUS bit 0 read 0 at ctl_clk edge 58, but it must read 1 while rst_n is low

A synchronizer that resets to 1 would refuse the first access after a
control reset alone, against the interface document. The synchronizer now
has no reset (``rtl/fsc_sync.sv``), so it shows the core's state across a
control reset. The case ends with a control reset alone, whose first access
completes normally.

Both cases run in the reset runs of the bench at both levels
(``+test=resets,domains,stallreset,resetwrite,resetstatus``, phases 0 and
1). The sign-off's bench check on the RTL of c5869d9, with the new bench,
failed both runs (14 of 16 items passed); on the mended RTL all twelve runs
pass.

Layout
------

The mend changes the top alone. Both levels were built again from the kit
in the project's build folder, the partition from an unchanged RTL, and
signed off.

The sign-off runs wrote ``runs/signoff.csv`` (``--record``). Before is the
second attempt's build of 09d0828, after is this build (the layout inputs of
2c9f071, signed off at 1029489).

================================== ======================= =======================
Figure                             09d0828                 This build
================================== ======================= =======================
Partition sign-off                 PASS, 29 checks         PASS, 29 checks
Partition setup / hold             +0.137 / +0.081 ns      +0.137 / +0.081 ns
Partition power                    2.889 mW                2.889 mW
Top sign-off                       PASS, 30 checks         **FAIL**: 29 passed,
                                                           electrical failed
Top setup / hold                   +0.381 / +0.090 ns      +0.336 / +0.091 ns
Top power                          15.782 mW               15.900 mW
Top cell area                      397,570 um2             396,109 um2
Top hold buffers                   83                      107
Top register spread, slow corner   0.227 ns                0.237 ns
Top port skew                      0.107 ns                0.104 ns
Flat setup / hold                  +0.137 / +0.040 ns      +0.082 / +0.039 ns
Flat spread, slow corner           0.579 ns                0.622 ns
Mean flat insertion delay          3.255 ns                3.242 ns
Stricter antenna probe, top        2 gates at 200.4        no gate flagged
================================== ======================= =======================

The partition's layout came out with the same figures as in 09d0828, since
its RTL and flow are unchanged. The top fails one electrical item at the slow
corner in both modes::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_crossbar.g_buffer[3].ready$_DFF_PN0_/Q 300.1 fF (at most 300)

The closure rounds repair the top's loads to 95% of the cells' limits on
their own estimate, so this net read at least 5% lighter there than in the
sign-off's extraction. It was not mended in this build. A scripted ECO that
sizes up or buffers the register on the finished database, followed by a new
sign-off run, is the next step.

Also run on this build and passed: the floorplan and spare checks of both
finished databases (partition 53.0%, spares 2.27% and 171.0 um; top 2.34%
and 172.1 um, channels 39.84 um), scan shift at both levels (4 chains with
2,007 flops, 16 with 10,689), ``make check-withdrawn``, ``make flat-timing``
(which passes on no negative slack), ``make clock-figures``,
``make power-breakdown`` at both levels with its self-test,
``make integration-figures``, ``make trace-exceptions``, ``make latency``,
``make four-state`` and the stricter antenna
probe on both GDS files (no gate flagged at either level). The top's scan
shift first failed on the flag's two synchronizer flops, which keep their
value through reset now, until they were listed among the registers without
reset.
