--- a/model/cases.py
+++ b/model/cases.py
@@ -23,6 +23,8 @@
 import random
 from pathlib import Path
 
+from dataclasses import replace
+
 from model.fanworm import Block, Context, descriptor
 
 OP_END = 0x00
@@ -168,7 +170,86 @@
     script.write("cache")
 
 
+# ----------------------------------------------------------------------------
+# Headroom
+# ----------------------------------------------------------------------------
+
+def bank_queue(bank, macro, row):
+    """Queue of a 4-bank block."""
+    return bank + 4 * macro + 32 * row
+
+
+def headroom():
+    script = Script()
+    rng = random.Random(11)
+    script.step(OP_PERIOD, 300)
+
+    # eight-stride buffers: exact fit, miss by one, whole buffer, too large
+    exact = bank_queue(2, 0, 50)
+    script.context(exact, Context(enable=1, buffer_code=3, cq=40, wqe=0x20, producer=0x30, headroom=1))
+    for length in (64, 320, 128, 320, 64, 448, 512, 1, 64, 448, 0):
+        script.send(0, exact, length, flags=rng.randrange(32))
+    script.wait()
+
+    # filler with nothing posted, then the post
+    ends = bank_queue(2, 1, 50)
+    script.context(ends, Context(enable=1, buffer_code=2, cq=41, wqe=5, producer=6, headroom=1))
+    for length in (128, 64):
+        script.send(1, ends, length, flags=rng.randrange(32))
+    script.wait()
+    script.post(ends, 8)
+    script.wait()
+    for length in (192, 256, 0, 130):
+        script.send(1, ends, length, flags=rng.randrange(32))
+
+    # one-stride buffers drop everything
+    single = bank_queue(2, 2, 50)
+    script.context(single, Context(enable=1, buffer_code=0, cq=42, wqe=0, producer=9, headroom=1))
+    for length in (0, 1, 64):
+        script.send(2, single, length)
+    script.read_back([exact, ends, single])
+
+    # one queue every cycle, so each descriptor takes the offset from the loop
+    stream = bank_queue(2, 3, 51)
+    script.context(stream, Context(enable=1, stride_code=0, buffer_code=6, cq=43, wqe=0x7FF0, producer=0x8040,
+                                   headroom=1))
+    for _ in range(240):
+        script.send(3, stream, rng.randrange(1, 1025), flags=rng.randrange(32), hash_value=rng.getrandbits(32))
+    wide = bank_queue(2, 4, 51)
+    script.context(wide, Context(enable=1, stride_code=2, buffer_code=4, cq=44, wqe=0xFFF0, producer=0x0030,
+                                 headroom=1))
+    for _ in range(160):
+        script.send(3, wide, rng.randrange(0, 4097), flags=rng.randrange(32))
+    script.read_back([stream, wide])
+
+    # queues with and without headroom in one bank, two to a port
+    mixed = [bank_queue(2, index % 8, 52 + index // 8) for index in range(8)]
+    for index, queue in enumerate(mixed):
+        script.context(queue, Context(enable=1, stride_code=index % 3, buffer_code=3 + index % 4, cq=48 + index,
+                                      wqe=100 * index, producer=100 * index + 60, headroom=index % 2))
+    for _ in range(400):
+        index = rng.randrange(8)
+        ctx = script.block.context(mixed[index])
+        limit = min(16383, (64 << ctx.stride_code) << ctx.buffer_code)
+        script.send(index % 4, mixed[index], rng.randrange(limit + 1), flags=rng.randrange(32))
+    script.read_back(mixed)
+
+    # headroom set and cleared by context writes between packets
+    switched = bank_queue(2, 5, 53)
+    script.context(switched, Context(enable=1, buffer_code=4, cq=56, wqe=3, producer=40))
+    for setting in (1, 0, 1):
+        for _ in range(12):
+            script.send(1, switched, rng.randrange(1, 400), flags=rng.randrange(32))
+        script.wait()
+        script.context(switched, replace(script.block.context(switched), headroom=setting))
+    for _ in range(12):
+        script.send(1, switched, rng.randrange(1, 400), flags=rng.randrange(32))
+    script.read_back([switched])
+    script.write("headroom")
+
+
 if __name__ == "__main__":
     CASES.mkdir(parents=True, exist_ok=True)
     fillers()
     cache()
+    headroom()
--- a/model/fanworm.py
+++ b/model/fanworm.py
@@ -99,7 +99,8 @@
     length = bits(desc, 13, 14)
     flags = bits(desc, 59, 5)
     stride_bytes = 64 << ctx.stride_code
-    strides = max(1, -(-length // stride_bytes))
+    # a queue with headroom takes one more stride ahead of the data
+    strides = max(1, -(-length // stride_bytes)) + (ctx.headroom & 1)
     size = 1 << ctx.buffer_code
     w, o, p = ctx.wqe, ctx.offset, ctx.producer
 
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -89,6 +89,86 @@
 
 
 # ----------------------------------------------------------------------------
+# Headroom
+# ----------------------------------------------------------------------------
+
+def check_headroom_exact_fit():
+    ctx = Context(enable=1, buffer_code=3, cq=4, wqe=2, offset=2, producer=5, headroom=1)
+    placement, minis, ctx = place(ctx, descriptor(6, 5 * 64, flags=9))
+    assert placement == placement_word(6, 2, 2, 6, 0, 0)
+    assert len(minis) == 1 and minis[0].retires
+    assert bits(minis[0].word, 13, 16) == 2 and bits(minis[0].word, 29, 11) == 2
+    assert ctx.wqe == 3 and ctx.offset == 0
+
+
+def check_headroom_miss_by_one():
+    ctx = Context(enable=1, buffer_code=3, cq=4, wqe=2, offset=3, producer=5, headroom=1)
+    placement, minis, ctx = place(ctx, descriptor(6, 5 * 64))
+    assert placement == placement_word(6, 3, 0, 6, 0, 1)
+    assert [bits(m.word, 54, 1) for m in minis] == [1, 0] and minis[0].retires and not minis[1].retires
+    assert bits(minis[0].word, 29, 11) == 3 and bits(minis[1].word, 13, 16) == 3
+    assert bits(minis[1].word, 29, 11) == 0 and ctx.wqe == 3 and ctx.offset == 6
+
+
+def check_headroom_offset_steps():
+    ctx = Context(enable=1, buffer_code=4, wqe=0, offset=0, producer=2, headroom=1)
+    offsets = []
+    for length in (1, 64, 65, 0):
+        placement, _, ctx = place(ctx, descriptor(6, length))
+        offsets.append((fields(placement)["offset"], fields(placement)["strides"]))
+    assert offsets == [(0, 2), (2, 2), (4, 3), (7, 2)] and ctx.offset == 9
+
+
+def check_headroom_whole_buffer():
+    ctx = Context(enable=1, buffer_code=2, wqe=0, offset=0, producer=3, headroom=1)
+    placement, minis, new = place(ctx, descriptor(6, 4 * 64))
+    assert fields(placement)["drop"] == 1 and fields(placement)["filler"] == 0 and not minis and new == ctx
+    placement, minis, new = place(ctx, descriptor(6, 3 * 64))
+    assert placement == placement_word(6, 0, 0, 4, 0, 0) and minis[0].retires
+    assert new.wqe == 1 and new.offset == 0
+
+
+def check_headroom_filler_then_whole_buffer():
+    ctx = Context(enable=1, buffer_code=2, wqe=7, offset=1, producer=10, headroom=1)
+    placement, minis, ctx = place(ctx, descriptor(6, 3 * 64))
+    assert placement == placement_word(6, 8, 0, 4, 0, 1)
+    assert len(minis) == 2 and minis[0].retires and minis[1].retires
+    assert ctx.wqe == 9 and ctx.offset == 0
+
+
+def check_headroom_filler_nothing_posted():
+    ctx = Context(enable=1, buffer_code=2, wqe=7, offset=3, producer=8, headroom=1)
+    placement, minis, ctx = place(ctx, descriptor(6, 64))
+    assert placement == placement_word(6, 8, 0, 0, 1, 1)
+    assert len(minis) == 1 and bits(minis[0].word, 29, 11) == 3
+    assert ctx.wqe == 8 and ctx.offset == 0
+
+
+def check_headroom_one_stride_buffers():
+    ctx = Context(enable=1, buffer_code=0, wqe=0, producer=4, headroom=1)
+    for length in (0, 1, 64):
+        placement, minis, new = place(ctx, descriptor(6, length))
+        assert fields(placement)["drop"] == 1 and not minis and new == ctx, length
+
+
+def check_headroom_workload_filler_rate():
+    block = Block()
+    block.write_context(0, Context(enable=1, buffer_code=9, wqe=0, producer=100, headroom=1))
+    fillers = 0
+    for _ in range(21):
+        _, minis = block.descriptor(descriptor(0, 1500))
+        fillers += sum(bits(m.word, 54, 1) for m in minis)
+    assert fillers == 1 and block.context(0).wqe == 1 and block.context(0).offset == 25
+
+
+def check_detects_bad_headroom_rule():
+    # a rule that adds the headroom stride to the fit test alone must fail
+    ctx = Context(enable=1, buffer_code=3, wqe=2, offset=2, producer=5, headroom=1)
+    placement, _, new = place(ctx, descriptor(6, 4 * 64))
+    assert placement != placement_word(6, 2, 2, 4, 0, 0) and new.offset != 6
+
+
+# ----------------------------------------------------------------------------
 # Close-path model
 # ----------------------------------------------------------------------------
 
@@ -339,7 +419,11 @@
           check_close_path_timer_bound, check_close_path_reset, check_close_path_output,
           check_close_path_ready_drop, check_close_path_rule2_base, check_close_path_residue_rows,
           check_close_path_own_row_flag, check_close_path_row_guard, check_close_path_far_write_reopen,
-          check_close_path_queue_room, check_close_path_quiet_row, check_close_path_open_phases]
+          check_close_path_queue_room, check_close_path_quiet_row, check_close_path_open_phases,
+          check_headroom_exact_fit, check_headroom_miss_by_one, check_headroom_offset_steps,
+          check_headroom_whole_buffer, check_headroom_filler_then_whole_buffer,
+          check_headroom_filler_nothing_posted, check_headroom_one_stride_buffers,
+          check_headroom_workload_filler_rate, check_detects_bad_headroom_rule]
 
 
 def main():
