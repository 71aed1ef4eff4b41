diff -ruN -x __pycache__ -x '*.orig' -x '*.hex' a/model/engine.py b/model/engine.py
--- a/model/engine.py	2026-12-25 03:36:39.875086114 +0000
+++ b/model/engine.py	2026-12-25 03:36:43.724471299 +0000
@@ -5,9 +5,10 @@
 from . import fp32, isa, packets, params as params_module
 
 ID_MAGIC = 0x58464D45
-ID_VERSION = 2
+ID_VERSION = 3
 FLAG_OVERRUN = 0x10
-FLAGS_MASK = 0x1F
+FLAG_NOT_CONVERGED = 0x20
+FLAGS_MASK = 0x3F
 
 
 class ScheduleError(Exception):
@@ -387,6 +388,7 @@
         self.steps[slot] += 1
         if not converged:
             self.nonconv[slot] += 1
+            self.flags |= FLAG_NOT_CONVERGED
         history_ops = self.history_update(slot, masks)
         norton = self.norton_packet(slot, tag)
         saturable = masks["sat"]
diff -ruN -x __pycache__ -x '*.orig' -x '*.hex' a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-25 03:36:39.875219293 +0000
+++ b/model/make_cases.py	2026-12-25 03:44:35.941864474 +0000
@@ -270,6 +270,87 @@
     return session
 
 
+NOT_CONVERGED_LAGGING = [None, 0, None, 1, 2, 3, None]
+
+
+@case
+def not_converged():
+    """Steps that do not converge on each slot in turn, and the FLAGS bit that they set.
+
+    The four slots run the transformer of saturation together. Before a step
+    the host puts leg a of one slot four segments below its flux, so that
+    slot ends the step without converging while the other three converge.
+    FLAGS is read after every step. The bit is set by each slot in turn from
+    clear, stays set over a step in which every slot converges, survives
+    writes of 0 and of ones to the other bits, and is cleared by a write of
+    1. While it is set, memory words at low addresses 0x00 and 0x03 of every
+    memory are read, and so are the registers from ID to HOLDS.
+    """
+    program = transformer_program()
+    net = program.network
+    session = Session("not_converged")
+    engine = session.engine
+    leg = net.saturable[0].curve
+    state = crossing_state(net, 0, knee(leg, 4))
+    for slot in range(4):
+        configure(session, slot, program, state, 0, schedule=slot == 0)
+    enable(session, 0xF)
+    session.sync()
+    tag = 0x400
+    for number, lagging in enumerate(NOT_CONVERGED_LAGGING, start=1):
+        if lagging is not None:
+            current = engine.segments[lagging][0]
+            force_segment(session, lagging, 0, current - 4, program)
+        for slot in range(4):
+            session.send(packets.voltage(slot, number, step_volts(number - 1)))
+        session.wait(100)
+        session.strobe(number)
+        session.drain()
+        results = session.step_results[-4:]
+        if sorted(result.slot for result in results) != [0, 1, 2, 3]:
+            raise CaseError("step %d did not run on every slot" % number)
+        for result in results:
+            if result.converged != (result.slot != lagging):
+                raise CaseError("slot %d step %d took %d solves, converged %s"
+                                % (result.slot, number, result.solves, result.converged))
+        session.read(packets.REG_FLAGS, 1, tag)
+        session.read(packets.REG_SLOT_STATUS, 4, tag + 1)
+        tag += 2
+
+        # writes that keep the bit, then the one that clears it
+        if number == 2:
+            session.write(packets.REG_FLAGS, [0x0])
+            session.read(packets.REG_FLAGS, 1, tag)
+            session.write(packets.REG_FLAGS, [0x1F])
+            session.read(packets.REG_FLAGS, 1, tag + 1)
+            tag += 2
+            session.drain()
+            continue
+        if number == 4:
+            session.write(packets.REG_FLAGS, [0xFFFFFFFFFFFFFFDF])
+            session.read(packets.REG_FLAGS, 1, tag)
+            tag += 1
+        if number == 5:
+            for address in (packets.CURVE_BP_BASE, packets.SEG_COND_BASE, packets.hist_address(1, 0),
+                            packets.fact_address(3, 0), packets.SCHED_BASE):
+                session.read(address, 1, tag)
+                session.read(address + 3, 1, tag + 1)
+                tag += 2
+            session.read(packets.REG_ID, 8, tag)
+            tag += 1
+        if engine.flags:
+            session.write(packets.REG_FLAGS, [0x20])
+            session.read(packets.REG_FLAGS, 1, tag)
+            tag += 1
+        session.drain()
+    if engine.flags or engine.nonconv != [1, 1, 1, 1]:
+        raise CaseError("FLAGS %#x and not-converged counts %s at the end" % (engine.flags, engine.nonconv))
+    expect_registers(session)
+    session.drain()
+    session.end()
+    return session
+
+
 WORKLOAD_STEPS = 8
 
 
