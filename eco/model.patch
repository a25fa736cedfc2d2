--- a/model/controller.py
+++ b/model/controller.py
@@ -2,6 +2,12 @@
 GUARD = 8
 DRAIN_CYCLES = 192
 
+# REGISTER FILE
+ID_VALUE = 0xD7D00101
+CTRL_RESET = 0x00000040
+CTRL_BITS = 0x000000F7                   # mu_shift, ser_invert, adapt_enable, pd_bypass
+CTRL_SER_INVERT = 0x00000004
+
 PHASE_OPEN = 0
 PHASE_DRAIN = 1
 PHASE_IDLE = 2
@@ -112,6 +118,31 @@
         self.init_finished = init_finished
 
 
+class ControlRegister:
+    """CTRL of dpd_regfile. A ring write decided in cycle d holds from cycle d + 1, and a core
+    reset clears it at its first edge."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.value = CTRL_RESET
+
+    def write(self, data):
+        self.value = data & CTRL_BITS
+
+
+def ctrl_values(writes, cycles):
+    """CTRL in each cycle from the first out of reset, for ring writes {decision cycle: data}."""
+    register = ControlRegister()
+    values = []
+    for cycle in range(cycles):
+        values.append(register.value)
+        if cycle in writes:
+            register.write(writes[cycle])
+    return values
+
+
 class InitResponder:
     """Table block side of the init exchange, answering after a fixed number of clocked cycles."""
 
--- a/model/dpd_tx_model.py
+++ b/model/dpd_tx_model.py
@@ -14,6 +14,7 @@
 PD_LATENCY = getattr(predistorter, "LATENCY", 19)   # x_valid to z_valid, section Predistorter
 INIT_LATENCY = 257            # init request to init_ack, section Initialisation of the tables region
 SER_RESET = modulator.SER_IDLE
+RESET_EDGES = 2               # minimum core reset at the pin, in clk_core edges
 
 
 # SCHEDULE
@@ -48,15 +49,20 @@
 
 # CHAIN
 
-def run_chain(samples, schedule, cycles, tables=None, init_latency=INIT_LATENCY, pd_latency=PD_LATENCY):
+def run_chain(samples, schedule, cycles, tables=None, init_latency=INIT_LATENCY, pd_latency=PD_LATENCY,
+              writes=None):
     """Ports of the chain for each model cycle from the first cycle out of reset.
 
     samples are (i, q) pairs in order of delivery, tables the three active tables (unity tap 0 by
-    default). Returns bb_ready and ser_data per cycle, the cycles in which a sample was accepted,
-    and the streams x, z and u of the gated regions.
+    default), writes the ring writes of CTRL by the cycle of their decision. Returns per cycle
+    bb_ready, ser_data, the gate enables, ser_invert and the polarity of ser_data (ser_invert as
+    the port register last took it), then the cycles in which a sample was accepted and the
+    streams x, z and u of the gated regions.
     """
     if tables is None:
         tables = predistorter.active_tables(predistorter.init_tables(), 0)
+    ctrl = controller.ctrl_values(writes or {}, cycles)
+    invert = [int(bool(value & controller.CTRL_SER_INVERT)) for value in ctrl]
 
     sequencer = controller.SlotSequencer()
     responder = controller.InitResponder(init_latency)
@@ -66,6 +72,7 @@
     gates = np.zeros(cycles, dtype=np.int64)
     accepted = []
     running_idle = []
+    running_invert = []
     x_stream = []
     pointer = 0
     supply = 0
@@ -89,6 +96,7 @@
         if outputs["gates"]:
             _, _, x_valid, x, _ = ingress.step(offered, sample, outputs["window"])
             running_idle.append(outputs["ser_idle"])
+            running_invert.append(invert[cycle])
             if x_valid:
                 x_stream.append(x)
         if offered and ready[cycle]:
@@ -113,13 +121,15 @@
     groups = np.zeros((running, interpolator.PHASES), dtype=np.int64)
     count = max(0, min(running - offset, len(rows)))
     groups[offset:offset + count] = rows[:count]
-    running_ser = modulator.modulate([list(row) for row in groups], running_idle)
+    running_ser = modulator.modulate([list(row) for row in groups], running_idle, ser_invert=running_invert)
 
     # port cycles, the port register holding while its gate is closed
     ser = np.zeros(cycles, dtype=np.int64)
+    polarity = np.zeros(cycles, dtype=np.int64)
     edges = 0
     for cycle in range(cycles):
         ser[cycle] = running_ser[edges - 1] if edges > 0 else SER_RESET
+        polarity[cycle] = running_invert[edges - 1] if edges > 0 else 0
         if gates[cycle]:
             edges += 1
 
@@ -127,6 +137,8 @@
         "bb_ready": ready,
         "ser_data": ser,
         "gates": gates,
+        "polarity": polarity,
+        "ser_invert": np.array(invert, dtype=np.int64),
         "accepted": accepted,
         "x": x_stream,
         "z": z_stream,
@@ -134,6 +146,18 @@
     }
 
 
+def reset_ser(held, gates, invert, edges=RESET_EDGES):
+    """ser_data from the first edge of a core reset up to model cycle 0 after it.
+
+    The reset is low at the pin across `edges` edges, so model cycle 0 begins edges + 1 cycles
+    after the first. held, gates and invert are ser_data, the gate enables and ser_invert in the
+    cycle before the first edge. That edge clears ser_invert and opens the gates, and a running
+    port register takes the idle word with the old ser_invert. Every later edge takes 0x55.
+    """
+    first = SER_RESET ^ (0xFF if invert else 0) if gates else held
+    return [first] + [SER_RESET] * edges
+
+
 def accepted_per_slot(schedule, accepted):
     """Samples accepted from each transmit strobe up to the next transmit strobe."""
     transmit = sorted(cycle for cycle, tx in schedule.strobes.items() if tx)
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -180,6 +180,81 @@
         print(f"fullscale: {saturated} of {len(z)} predistorter outputs saturate")
 
 
+# LANE INVERSION
+# One run of ring writes of CTRL and a core reset. The ring node takes no request for about
+# 11,000 cycles after its reset, so the first slot starts late. A transmit-slot write is started
+# in the cycle given and modelled as decided in that cycle; the ring crossing decides it later,
+# which the testbench finds from ser_data. A write with the clocks stopped shows at the next
+# edge of the chain, whenever it is decided. Reserved bit 3 is written as 1 and reads 0.
+INVERT_STROBES = [(11600, 1), (14200, 0), (15600, 1), (16400, 0), (18000, 1)]
+INVERT_TRANSMIT_WRITES = {12400: 0xA5A5A54C, 13000: 0x5A5A5A48, 13600: 0xA5A5A54C}
+INVERT_STOPPED_WRITES = {14600: 0x5A5A5A48, 16800: 0xA5A5A54C}
+INVERT_RESET = 18800                    # cycle that the first edge of the core reset starts
+INVERT_AFTER_RESET = 1000
+
+EVENT_TRANSMIT_WRITE = 1
+EVENT_STOPPED_WRITE = 2
+EVENT_CORE_RESET = 3
+EVENT_READ_CTRL = 4
+EVENT_READ_ID = 5
+
+
+def invert():
+    samples = band_limited(1600, 9000, seed=14)
+    schedule = chain.Schedule()
+    schedule.supply_from(INVERT_STROBES[0][0], 1)
+    for cycle, transmit in INVERT_STROBES:
+        schedule.strobe(cycle, transmit)
+    writes = {**INVERT_TRANSMIT_WRITES, **INVERT_STOPPED_WRITES}
+    first = chain.run_chain(samples, schedule, INVERT_RESET, writes=writes)
+    gates = first["gates"]
+    for cycle in INVERT_TRANSMIT_WRITES:
+        if not all(gates[cycle:cycle + 400]):
+            raise SystemExit(f"invert: the chain stops within 400 cycles of the write at {cycle}")
+    for cycle in INVERT_STOPPED_WRITES:
+        if any(gates[cycle:cycle + 800]):
+            raise SystemExit(f"invert: the chain runs within 800 cycles of the write at {cycle}")
+
+    # the reset: the deframer keeps its place in the samples and its supply
+    last = INVERT_RESET - 1
+    taken = sum(1 for cycle in first["accepted"] if cycle < last)
+    reset = chain.reset_ser(int(first["ser_data"][last]), int(gates[last]), int(first["ser_invert"][last]))
+    restart = INVERT_RESET + len(reset)
+    after = chain.Schedule()
+    after.supply_from(0, 1)
+    after.strobe(4, 1)
+    second = chain.run_chain(samples[taken:], after, INVERT_AFTER_RESET)
+    for cycle, transmit in after.strobes.items():
+        schedule.strobe(restart + cycle, transmit)
+
+    # ports: bit 10 the polarity of ser_data, 9 the gate enables, 8 bb_ready, 7:0 ser_data
+    words = [(int(p) << 10) | (int(g) << 9) | (int(r) << 8) | int(v)
+             for p, g, r, v in zip(first["polarity"], gates, first["bb_ready"], first["ser_data"])]
+    polarity = first["polarity"][last] if not gates[last] else first["ser_invert"][last]
+    for k, value in enumerate(reset):
+        words.append(((int(polarity) if k == 0 else 0) << 10) | (1 << 9) | value)
+    words += [(int(p) << 10) | (int(g) << 9) | (int(r) << 8) | int(v)
+              for p, g, r, v in zip(second["polarity"], second["gates"], second["bb_ready"], second["ser_data"])]
+
+    # ring accesses in order, {type[63:60], model cycle[59:32], data[31:0]}, cycle 0 at once
+    register = chain.controller.ControlRegister()
+    events = [(EVENT_READ_ID, 0, chain.controller.ID_VALUE), (EVENT_READ_CTRL, 0, register.value)]
+    for cycle in sorted(writes):
+        kind = EVENT_TRANSMIT_WRITE if cycle in INVERT_TRANSMIT_WRITES else EVENT_STOPPED_WRITE
+        register.write(writes[cycle])
+        events += [(kind, cycle, writes[cycle]), (EVENT_READ_CTRL, 0, register.value)]
+    register.reset()
+    events += [(EVENT_CORE_RESET, INVERT_RESET, 0), (EVENT_READ_ID, restart + 300, chain.controller.ID_VALUE),
+               (EVENT_READ_CTRL, 0, register.value)]
+
+    write_words(os.path.join(CASES, "invert_bb.hex"), [sample_word(s) for s in samples], 8)
+    write_words(os.path.join(CASES, "invert_schedule.hex"), schedule.words(), 8)
+    write_words(os.path.join(CASES, "invert_ports.hex"), words, 3)
+    write_words(os.path.join(CASES, "invert_events.hex"),
+                [(kind << 60) | (cycle << 32) | data for kind, cycle, data in events], 16)
+    print(f"invert: {len(samples)} samples, {len(words)} cycles, {taken + len(second['accepted'])} accepted")
+
+
 def slot_timing():
     """Guard, drain and init lengths for the testbench's copy of the slot sequencer."""
     write_words(os.path.join(CASES, "slot_timing.hex"),
@@ -188,7 +263,7 @@
 
 def main():
     parser = argparse.ArgumentParser()
-    parser.add_argument("cases", nargs="*", default=["slot_timing", "workload", "rxslot", "slots", "fullscale"])
+    parser.add_argument("cases", nargs="*", default=["slot_timing", "workload", "rxslot", "slots", "fullscale", "invert"])
     args = parser.parse_args()
     os.makedirs(CASES, exist_ok=True)
     for name in args.cases:
--- a/model/modulator.py
+++ b/model/modulator.py
@@ -110,8 +110,12 @@
     return word
 
 
-def modulate(groups, ser_idle=None, stats=None):
-    """ser_data after each edge from reset, for u_data groups sampled at the same edges."""
+def modulate(groups, ser_idle=None, stats=None, ser_invert=None):
+    """ser_data after each edge from reset, for u_data groups sampled at the same edges.
+
+    ser_invert, sampled at the same edges as ser_idle, complements the byte that the port
+    register takes, the idle word included.
+    """
     cycles = len(groups)
     samples = [int(x) for group in groups for x in group]
     bits = block_modulate(samples, stats)
@@ -119,11 +123,12 @@
     for edge in range(cycles):
         group = edge - LATENCY
         idle = ser_idle is not None and ser_idle[edge]
+        mask = 0xFF if ser_invert is not None and ser_invert[edge] else 0
         if idle or group < 0:
-            output.append(SER_IDLE)
+            output.append(SER_IDLE ^ mask)
             continue
         byte = 0
         for p in range(PHASES):
             byte |= int(bits[PHASES * group + p]) << p
-        output.append(byte)
+        output.append(byte ^ mask)
     return output
