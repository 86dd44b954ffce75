diff --git a/model/fsc_model.py b/model/fsc_model.py
index 5cfbceb..fe495e4 100644
--- a/model/fsc_model.py
+++ b/model/fsc_model.py
@@ -10,7 +10,7 @@ MASK24 = 0xFFFFFF
 OKAY = 0
 SLVERR = 2
 
-ID_VALUE = 0x46534301
+ID_VALUE = 0x46534302
 
 # Opcodes
 NOP, PLAY, MEAS, VZ, DET, WAIT, BR, JMP, HALT = range(9)
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 360d077..7070e6f 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -46,6 +46,7 @@ OP_UNTIL = 0x1A
 OP_HOLD = 0x1B
 OP_RACE = 0x1C
 OP_BY = 0x1D
+OP_POLL = 0x1E
 OP_END = 0xFF
 
 ANY_RESPONSE = 0x80
@@ -112,6 +113,22 @@ class Case:
             mask = model_mask
         self.op(OP_READ, flags=response << 4, a=address, b=data, c=mask)
 
+    def poll(self, address, mask, reads, first=None, last=None, edge=None):
+        """Reads a register back to back while the bits under mask change at most once.
+
+        first and last, when given, are the values (zero or not) of the first and last read. With edge, a read
+        answered before that cycle after the last trigger must show first, and a read offered from it last.
+        """
+        flags = 0
+        if first is not None:
+            flags |= (1 if first else 0) | 4
+        if last is not None:
+            flags |= (2 if last else 0) | 8
+        if edge is not None:
+            assert first is not None and last is not None
+            flags |= 16
+        self.op(OP_POLL, flags=flags, a=address, b=mask, c=((edge or 0) & 0xFFFF) << 16 | reads)
+
     def read_either(self, address, first, second):
         """Reads a register that holds one of two values"""
         self.op(OP_READ_IF, flags=ANY_RESPONSE, a=address, b=first, c=second)
@@ -228,8 +245,11 @@ class Case:
 
     # Shots
     def shot(self, results=(), via="pin", cut=None, period=None, timed=(True, True, True, True),
-             release=False, max_cycles=20000, expect_stalls=False, holds=None):
-        """holds: (partition, descriptor index) to the cycles its line's ready stays low once it is on gen_*"""
+             release=False, max_cycles=20000, expect_stalls=False, holds=None, trigger_delay=0):
+        """holds: (partition, descriptor index) to the cycles its line's ready stays low once it is on gen_*
+
+        trigger_delay: cycles from the shot operation to a pin trigger, 4 when 0
+        """
         assert not self.core.shot_running
         results = list(results)
         outcome = self.core.run_shot(results, max_cycles=max_cycles, cut_cycle=cut, holds=holds)
@@ -244,7 +264,8 @@ class Case:
             held = outcome.streams[partition][index]
             # A later descriptor for the held line waits in the crossbar, which the model does not follow
             for later in outcome.streams[partition][index + 1:]:
-                assert later.line != held.line or later.shown >= held.time + 3, "descriptor queued behind a hold"
+                assert not timed[partition] or later.line != held.line or later.shown >= held.time + 3, \
+                    "descriptor queued behind a hold"
             self.op(OP_HOLD, flags=held.line, a=partition, b=index, c=cycles)
 
         desc_start, desc_count = self.add_descs(outcome, timed, period)
@@ -262,7 +283,7 @@ class Case:
         if release:
             flags |= 8
         period_count, period_cycles = period if period is not None else (0, 0)
-        self.op(OP_SHOT, flags=flags, a=(desc_start << 16) | desc_count,
+        self.op(OP_SHOT, flags=flags, arg=trigger_delay, a=(desc_start << 16) | desc_count,
                 b=(result_start << 16) | result_count, c=(period_count << 16) | period_cycles)
         self.core.shot_running = True
         self.shot_via = via
@@ -2151,9 +2172,176 @@ def case_shotloads():
     return case
 
 
+# Stall flag programs, each reached from word 0 by a jump
+STALL_BURST = 100
+STALL_SPLIT = 200
+STALL_SLOTS = 300
+STATE_RUNNING = 0x1
+STATE_STALLED = 0x2
+
+
+def stall_programs(case):
+    """Loads the stall flag programs into every partition, which plays on lines 2p and 2p + 1"""
+    f = frame_of
+    for partition in range(4):
+        amp = 0x1000 * (partition + 1)
+        program = {STALL_BURST - 1: nop()}
+        program.update({STALL_BURST + n: play(f(0, n % 4), amp + n, n, 2) for n in range(10)})
+        # Keep the partition running long after its burst, for reads inside the shot
+        program[STALL_BURST + 10] = wait(240)
+        program[STALL_BURST + 11] = halt()
+        program[STALL_SPLIT] = play(f(0, 1), amp + 0x20, 1, 1)
+        program.update({STALL_SPLIT + 1 + n: play(f(1, n % 4), amp + 0x21 + n, n, 2) for n in range(9)})
+        program[STALL_SPLIT + 10] = wait(100)
+        program[STALL_SPLIT + 11] = halt()
+        program.update({STALL_SLOTS + n: play(f(n % 2, n % 4), amp + 0x40 + n, n, 40)
+                        for n in range(TONE_SLOTS + 4)})
+        program[STALL_SLOTS + TONE_SLOTS + 4] = halt()
+        case.load_program(partition, program)
+
+
+def stall_entry(case, targets):
+    """Points word 0 of each partition at its program"""
+    for partition, target in enumerate(targets):
+        case.load_program(partition, {0: jmp(target)})
+
+
+def check_state(case, stalled, running=(False, False, False, False)):
+    for partition in range(4):
+        data = (STATE_RUNNING if running[partition] else 0) | (STATE_STALLED if stalled[partition] else 0)
+        case.read(partition_base(partition) + OFFSET_STATE, data=data, mask=STATE_RUNNING | STATE_STALLED)
+
+
+def case_stallflag():
+    case = Case("stallflag")
+    case.start()
+    none = (False, False, False, False)
+    running = (True, True, True, True)
+    case.note("stall flags after the reset")
+    check_state(case, none)
+    rng = random.Random(1101)
+    for partition in range(4):
+        case.set_lines(partition, LINE_TABLE[partition], range(2))
+        case.load_frames(partition, random_frames(rng, range(2)))
+    stall_programs(case)
+
+    case.note("no stall: every tone slot taken with every generator ready")
+    stall_entry(case, [STALL_SLOTS] * 4)
+    outcome = case.shot(expect_stalls=True)
+    for partition in range(4):
+        assert outcome.stall_cycles[partition] > 0
+    case.wait_shot()
+    check_state(case, none)
+
+    case.note("no stall: a generator holds its descriptor while the partition plays on its other line")
+    stall_entry(case, [STALL_SPLIT] * 4)
+    case.shot(holds={(partition, 0): 30 for partition in range(4)})
+    case.wait_shot()
+    check_state(case, none)
+
+    # Each partition stalls alone, and its flag stays set through the rest of the shot and after it
+    stall_entry(case, [STALL_BURST] * 4)
+    for stalled in range(4):
+        flags = tuple(partition == stalled for partition in range(4))
+        case.note("partition %d stalls behind a generator that holds its ready low for 60 cycles" % stalled)
+        case.shot(timed=tuple(not flag for flag in flags), holds={(stalled, 0): 60})
+        case.until(150)
+        check_state(case, flags, running)
+        case.wait_shot()
+        check_state(case, flags)
+        case.poll(partition_base(stalled) + OFFSET_STATE, STATE_STALLED, 3, first=True, last=True)
+
+    case.note("the next shot start clears the flag: reads across the trigger")
+    case.shot(trigger_delay=40)
+    case.poll(partition_base(3) + OFFSET_STATE, STATE_STALLED, 8, first=True, last=False, edge=3)
+    case.wait_shot()
+    check_state(case, none)
+
+    # Back-to-back STATE reads sample every 12 cycles, so twelve shots move the reads through every phase of the
+    # first stalled edge. A NOP ahead of the burst moves the stall by one cycle, and the stalled partition changes
+    # each shot, so that its flag starts clear.
+    for number in range(12):
+        stalled = number % 4
+        entry = STALL_BURST - (number // 6)
+        offset = 2 * (number % 6)
+        flags = tuple(partition == stalled for partition in range(4))
+        case.note("partition %d: STATE read back to back across its first stalled edge, step %d of 12" %
+                  (stalled, number + 1))
+        stall_entry(case, [entry if flag else STALL_BURST for flag in flags])
+        case.shot(timed=tuple(not flag for flag in flags), holds={(stalled, 0): 40}, trigger_delay=40)
+        case.until(offset - 13)
+        case.poll(partition_base(stalled) + OFFSET_STATE, STATE_STALLED, 5, first=False, last=True)
+        case.wait_shot()
+    check_state(case, (False, False, False, True))
+    case.read(REG_SHOT_COUNT)
+    return case
+
+
+def case_stallreset():
+    case = Case("stallreset")
+    case.start()
+    none = (False, False, False, False)
+    case.note("stall flags after the reset")
+    check_state(case, none)
+    rng = random.Random(1102)
+    for partition in range(4):
+        case.set_lines(partition, LINE_TABLE[partition], range(2))
+        case.load_frames(partition, random_frames(rng, range(2)))
+    stall_programs(case)
+    stall_entry(case, [STALL_BURST] * 4)
+
+    case.note("ctl_rst_n alone after a shot that stalled partition 0")
+    case.shot(timed=(False, True, True, True), holds={(0, 0): 60})
+    case.wait_shot()
+    case.reset_ctl(True, offset_ps=3000)
+    case.idle(8)
+    case.reset_ctl(False)
+    case.note("first access after ctl_rst_n: the flag is kept")
+    case.read(partition_base(0) + OFFSET_STATE, data=STATE_STALLED, mask=STATE_RUNNING | STATE_STALLED)
+    case.read(REG_ID)
+    check_state(case, (True, False, False, False))
+
+    case.note("generator on line 2 never ready: partition 1 stalls until rst_n")
+    case.ready(mode=3, lines=1 << LINE_TABLE[1][0])
+    case.shot(timed=(True, False, True, True))
+    case.idle(120)
+    case.reset_ctl(True, offset_ps=5000)
+    case.idle(8)
+    case.reset_ctl(False)
+    case.note("first access after ctl_rst_n in mid-stall")
+    case.read(partition_base(1) + OFFSET_STATE, data=STATE_RUNNING | STATE_STALLED,
+              mask=STATE_RUNNING | STATE_STALLED)
+    case.read(REG_ID)
+    check_state(case, (False, True, False, False), (True, True, True, True))
+
+    case.note("rst_n alone while partition 1 stalls")
+    case.reset_core(True, offset_ps=2500, busy=True)
+    case.idle(8)
+    case.read(REG_ID)
+    case.read(partition_base(1) + OFFSET_STATE)
+    case.ready(mode=0)
+    case.reset_core(False)
+    case.note("first access after rst_n")
+    case.read(partition_base(1) + OFFSET_STATE)
+    case.read(REG_ID)
+    case.status_settled()
+    case.note("first core accesses answered after rst_n: every flag clear")
+    check_state(case, none)
+
+    case.note("a shot without a stall after rst_n, which set every line table back")
+    for partition in range(4):
+        case.set_lines(partition, LINE_TABLE[partition], range(2))
+    case.shot()
+    case.wait_shot()
+    check_state(case, none)
+    case.read(REG_SHOT_COUNT)
+    return case
+
+
 CASES = (case_workload, case_feedforward, case_branch, case_frames, case_measure, case_contention,
          case_slots, case_resets, case_axi, case_remeasure, case_domains, case_slotwait, case_resetphase,
-         case_shotend, case_shotloads)
+         case_shotend, case_shotloads, case_stallflag,
+         case_stallreset)
 
 
 def main():
