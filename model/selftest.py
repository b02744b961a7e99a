# ============================================================================
# selftest.py  -  Hand-worked checks of the reference model
# ============================================================================

from model import close_path
from model.fanworm import (CLOSE_CONSUMED, CLOSE_FULL, CLOSE_TIMER, Block, Context, Mini, batches,
                           bits, close_reason_allowed, descriptor, place, placement_word)


def fields(placement):
    return {"wqe": bits(placement, 0, 16), "offset": bits(placement, 16, 11), "strides": bits(placement, 27, 12),
            "drop": bits(placement, 39, 1), "filler": bits(placement, 40, 1), "queue": bits(placement, 41, 13)}


def check_drops():
    ctx = Context(enable=1, buffer_code=2, wqe=4, offset=1, producer=6)
    for name, state, length in (("disabled", Context(buffer_code=2, wqe=4, offset=1, producer=6), 64),
                                ("too large", ctx, 5 * 64),
                                ("no WQE", Context(enable=1, buffer_code=2, wqe=6, producer=6), 64)):
        placement, minis, new = place(state, descriptor(9, length))
        assert fields(placement)["drop"] == 1 and not minis and new == state, name
        assert fields(placement)["wqe"] == state.wqe and fields(placement)["offset"] == state.offset, name


def check_fit_and_retire():
    ctx = Context(enable=1, buffer_code=2, wqe=0, producer=2)
    placement, minis, ctx = place(ctx, descriptor(1, 0))
    assert fields(placement)["strides"] == 1 and ctx.offset == 1
    placement, minis, ctx = place(ctx, descriptor(1, 129))
    assert fields(placement)["offset"] == 1 and fields(placement)["strides"] == 3
    assert ctx.wqe == 1 and ctx.offset == 0 and minis[0].retires


def check_filler():
    ctx = Context(enable=1, buffer_code=2, cq=5, wqe=0, offset=3, producer=3)
    placement, minis, ctx = place(ctx, descriptor(1, 128, flags=7))
    assert fields(placement) == {"wqe": 1, "offset": 0, "strides": 2, "drop": 0, "filler": 1, "queue": 1}
    assert [bits(m.word, 54, 1) for m in minis] == [1, 0] and minis[0].retires and not minis[1].retires
    assert bits(minis[0].word, 40, 14) == 0 and bits(minis[0].word, 55, 5) == 0
    assert bits(minis[1].word, 55, 5) == 7 and ctx.wqe == 1 and ctx.offset == 2


def check_full_nothing_posted():
    ctx = Context(enable=1, buffer_code=2, wqe=0, offset=3, producer=1)
    placement, minis, ctx = place(ctx, descriptor(1, 128))
    assert placement == placement_word(1, 1, 0, 0, 1, 1)
    assert len(minis) == 1 and bits(minis[0].word, 54, 1) == 1
    assert ctx.wqe == 1 and ctx.offset == 0


def check_filler_then_whole_buffer():
    ctx = Context(enable=1, buffer_code=2, wqe=0xFFFF, offset=1, producer=5)
    placement, minis, ctx = place(ctx, descriptor(1, 256))
    assert fields(placement)["wqe"] == 0 and fields(placement)["filler"] == 1
    assert minis[1].retires and ctx.wqe == 1 and ctx.offset == 0


def check_workload_filler_rate():
    block = Block()
    block.write_context(0, Context(enable=1, buffer_code=9, wqe=0, producer=100))
    fillers = 0
    for _ in range(22):
        _, minis = block.descriptor(descriptor(0, 1500))
        fillers += sum(bits(m.word, 54, 1) for m in minis)
    assert fillers == 1 and block.context(0).wqe == 1


def check_refused_buffer_code():
    block = Block()
    assert not block.write_context(1, Context(buffer_code=12))
    assert block.write_context(1, Context(buffer_code=11))


def check_batches():
    plain = Mini(0, 1, False)
    closing = Mini(0, 2, True)
    closed, open_batch = batches([plain] * 10 + [closing] + [plain])
    assert [(len(m), r) for m, r in closed] == [(8, CLOSE_FULL), (3, CLOSE_CONSUMED)] and len(open_batch) == 1
    assert close_reason_allowed(3, True, CLOSE_CONSUMED) and not close_reason_allowed(3, True, CLOSE_TIMER)
    assert close_reason_allowed(3, False, CLOSE_TIMER) and not close_reason_allowed(3, False, CLOSE_FULL)
    assert close_reason_allowed(8, True, CLOSE_FULL) and close_reason_allowed(8, False, CLOSE_TIMER)


def check_detects_bad_rule():
    # a rule that forgets the filler must fail the filler check
    ctx = Context(enable=1, buffer_code=2, wqe=0, offset=3, producer=3)
    placement, _, _ = place(ctx, descriptor(1, 128))
    assert placement != placement_word(1, 0, 3, 2, 0, 0)


# ----------------------------------------------------------------------------
# Close-path model
# ----------------------------------------------------------------------------

def short_workload(stalls=False):
    stream = close_path.workload_stream("short", 900, 512, (99, 600), stalls)
    stream.cycles = 20000
    return stream


def detected(stream, merger, **options):
    try:
        close_path.evaluate(stream, merger, **options)
    except close_path.CheckError:
        return True
    return False


def candidate(*faults, **options):
    """Candidate B2, with faults of the draft put back."""
    return dict(close_path.CANDIDATE_B2, faults=faults, **options)


def stalled_cqs(queues, buffer_code, seed, steps):
    stream = close_path.cq_stream(f"cq_{queues}_stalls", queues, stalls=True, buffer_code=buffer_code,
                                  steps=steps)
    stream.seed = seed
    return stream


def check_close_path_calibrated():
    # the old merger's model gives the bench's 3.253 on the workload
    result = close_path.evaluate(close_path.streams()[0], close_path.Old24)
    assert 3.20 <= result.rate <= 3.30, result.rate


def check_close_path_candidate_clean():
    for options in (close_path.CANDIDATE_B, close_path.CANDIDATE_B2):
        assert not detected(short_workload(), close_path.Leave, **options)
        assert not detected(short_workload(True), close_path.Leave, **options)


def check_close_path_detects_two_cqes_a_cycle():
    # with cqe_ready low at times the ring fills, and a port that takes two
    # CQEs in a cycle must be seen
    assert not detected(short_workload(True), close_path.Old24)
    assert detected(short_workload(True), close_path.Old24, ports_per_cycle=2)


def check_close_path_detects_dropped_cqe():
    assert detected(short_workload(), close_path.Leave, drop_one=True, **close_path.CANDIDATE_A)


def check_close_path_detects_macro_overuse():
    assert detected(short_workload(), close_path.Leave, macro_limit=2, **close_path.CANDIDATE_B2)


def check_close_path_order_rule():
    # M1: with the one-bit flag a CQE passes an older one of its CQ
    for stalls in (False, True):
        assert detected(short_workload(stalls), close_path.Leave, **candidate("one_bit_order"))


def check_close_path_drain_age():
    # M2: without the age limit a row batch waits behind line batches
    stream = close_path.one_stride_stream(steps=300)
    assert not detected(stream, close_path.Leave, **close_path.CANDIDATE_B2)
    limit = 2 * close_path.AGE_TICK + 48 + 2
    assert detected(stream, close_path.Leave, **candidate(age_tick=None, drain_limit=limit))


def check_close_path_line_move():
    # M3: without the move the lane waits for a quiet batch's timer
    stream = close_path.quiet_lines_stream(5000)
    assert not detected(stream, close_path.Leave, **close_path.CANDIDATE_B2)
    assert detected(stream, close_path.Leave, **candidate(line_wait=None))


def check_close_path_leaves_once():
    # M4, N2: a flush of the batch that the drain picks is seen, also when
    # one batch closes into an empty queue
    assert detected(short_workload(), close_path.Leave, **candidate("flush_drain_pick"))
    stream = close_path.empty_queue_stream()
    assert not detected(stream, close_path.Leave, **close_path.CANDIDATE_B2)
    assert detected(stream, close_path.Leave, **candidate("flush_drain_pick"))


def check_close_path_rows_free_at_end():
    # M5: a drain that keeps its own row leaves rows taken at the end
    stream = close_path.cq_stream("cq_256_short", 256, steps=300)
    assert not detected(stream, close_path.Leave, **close_path.CANDIDATE_B2)
    assert detected(stream, close_path.Leave, **candidate("keep_own_row"))


def check_close_path_row_data():
    # a write-through into a row that holds a closed batch is read back
    # wrong at the drain
    stream = close_path.cq_stream("cq_256_short_stalls", 256, stalls=True, steps=300)
    assert not detected(stream, close_path.Leave, **close_path.CANDIDATE_B2)
    assert detected(stream, close_path.Leave, **candidate("write_over_closed"))


def check_close_path_far_writes():
    # M6: a far write at every open costs the rate at a period of 4,000
    stream = close_path.workload_stream("short_4000", 900, 4000, (99, 600))
    stream.limits = {"rate": 4.0}
    assert not detected(stream, close_path.Leave, **close_path.CANDIDATE_B2)
    assert detected(stream, close_path.Leave, **candidate("far_write_at_open"))


def check_close_path_far_marks():
    # M7: a stale deadline read by the sweep closes a batch early. The case
    # is timed for a period of 2,000 cycles through the far path, which B
    # takes above 3,712 cycles, so hop mode is off here.
    stream = close_path.far_reopen_stream(2000)
    assert not detected(stream, close_path.Leave, **candidate(hop=False))
    assert detected(stream, close_path.Leave, **candidate("far_at_push", hop=False))
    assert detected(stream, close_path.Leave, **candidate("stale_sweep_result", hop=False))
    assert not detected(close_path.far_reopen_stream(), close_path.Leave, **close_path.CANDIDATE_B2)


def check_close_path_timer_cleared():
    # M8: a due flag left by a lane's close closes the next batch early.
    # B closes a due CQ through the stage, so the lane's own close of a
    # due batch is reached with the pointer held on it, the draft's rule.
    stream = close_path.due_in_stage_stream()
    assert not detected(stream, close_path.Leave, **close_path.CANDIDATE_B2)
    assert not detected(stream, close_path.Leave, **candidate(stage_close=False))
    assert detected(stream, close_path.Leave, **candidate("keep_timer_at_close", stage_close=False))
    assert detected(stream, close_path.Leave, **candidate("pass_over", stage_close=False))


def check_close_path_timer_bound():
    # M9: 256 due CQs beside one-slot traffic miss deadline + 600 without
    # the age limit of M2
    stream = close_path.due_at_once_stream(one_slot=True)
    assert not detected(stream, close_path.Leave, **close_path.CANDIDATE_B2)
    assert detected(stream, close_path.Leave, **candidate(age_tick=None))


def check_close_path_reset():
    # M10: a CQE ring or drain register kept through the reset is seen
    for offset in (0, 47):
        assert not detected(close_path.reset_stream(offset), close_path.Leave, **close_path.CANDIDATE_B2)
    assert detected(close_path.reset_stream(47), close_path.Leave, reset_ring=False, **close_path.CANDIDATE_B2)
    assert detected(close_path.reset_stream(0), close_path.Leave, **candidate("keep_drain_reg"))


def check_close_path_output():
    # N1, N7: one CQ drains one batch a cycle. Three output places, or a
    # next entry that turns first only at the read, give about 0.6 and 0.5.
    stream = close_path.single_cq_stream()
    assert not detected(stream, close_path.Leave, **close_path.CANDIDATE_B2)
    assert detected(stream, close_path.Leave, **candidate("output_three"))
    assert detected(stream, close_path.Leave, **candidate("first_at_read"))


def check_close_path_ready_drop():
    # N1: cqe_ready falls in each of the four cycles after a pick. Three
    # places that do not count the CQEs on their way lose CQEs.
    for after in range(1, 5):
        stream = close_path.ready_drop_stream(after)
        assert not detected(stream, close_path.Leave, **close_path.CANDIDATE_B2), after
        assert detected(stream, close_path.Leave, **candidate("output_three", "output_count_held")), after


def check_close_path_rule2_base():
    # N2: a rule-2 drain with base slots reads macros that the flushes of
    # its cycle may take
    assert detected(short_workload(True), close_path.Leave, **candidate("rule2_with_base"))


def check_close_path_residue_rows():
    # N2: a flush that takes a residue row taken the cycle before overwrites
    # a closed batch
    assert detected(short_workload(), close_path.Leave, **candidate("no_row_pass_over"))


def check_close_path_own_row_flag():
    # N3: a line granted in the cycle of a flush into its own row keeps its
    # flag, and a later move writes over the closed batch. The row guard of
    # B2 keeps that flush off the row, so the case runs on B.
    stream = stalled_cqs(28, 1, 35, 250)
    assert not detected(stream, close_path.Leave, **close_path.CANDIDATE_B)
    assert detected(stream, close_path.Leave, **dict(close_path.CANDIDATE_B, faults=("flag_kept",)))
    assert not detected(stream, close_path.Leave, **close_path.CANDIDATE_B2)


def check_close_path_row_guard():
    # the residue rows of B come from a free map that misses the move and
    # write-throughs of the cycle before and the grant of the flush's own
    # cycle, so a flush can take an own row that a write-through has taken
    stream = stalled_cqs(128, 3, 16, 300)
    assert detected(stream, close_path.Leave, **close_path.CANDIDATE_B)
    assert not detected(stream, close_path.Leave, **close_path.CANDIDATE_B2)


def check_close_path_far_write_reopen():
    # N5: a close and reopen in the cycle of the far write. A write that
    # marks far in any mode gives the new batch the old deadline.
    for offset in (0, 1):
        stream = close_path.far_write_reopen_stream(offset)
        assert not detected(stream, close_path.Leave, **close_path.CANDIDATE_B2), offset
    assert detected(close_path.far_write_reopen_stream(1), close_path.Leave, **candidate("keep_far_write"))


def check_close_path_queue_room():
    # N8: with pointers, drains from the middle leave holes, and the timer
    # close of 256 due CQs beside one-slot traffic finds no room
    stream = close_path.due_at_once_stream(one_slot=True)
    stream.limits["timer_room"] = 0
    assert not detected(stream, close_path.Leave, **close_path.CANDIDATE_B2)
    assert detected(stream, close_path.Leave, **candidate("queue_pointers"))


def check_close_path_quiet_row():
    # N9: with cqe_ready low the waiting lane is granted after the move,
    # and not when the wait counts ready cycles only or no move is made
    stream = close_path.quiet_row_stream()
    assert not detected(stream, close_path.Leave, **close_path.CANDIDATE_B2)
    assert detected(stream, close_path.Leave, **candidate(wait_ready=True))
    assert detected(stream, close_path.Leave, **candidate(line_wait=None))


def check_close_path_open_phases():
    # N11: every open phase falls due 0 to 127 cycles after its deadline,
    # by simulation at 3,713 and 4,000 cycles and from the far deadline
    # rule up to 2^31 - 1. Counting the open from the epoch after gives up
    # to 190.
    for period in (3713, 4000):
        stream = close_path.open_phases_stream(period)
        assert not detected(stream, close_path.Leave, **close_path.CANDIDATE_B2), period
        assert detected(stream, close_path.Leave, **candidate("open_epoch_late")), period
    for period in close_path.LONG_PERIODS:
        delays = close_path.due_phases(period, **close_path.CANDIDATE_B2)
        assert 0 <= min(delays) and max(delays) < 2 * close_path.EPOCH, (period, delays)
        delays = close_path.due_phases(period, **candidate("open_epoch_late"))
        assert max(delays) >= 2 * close_path.EPOCH, period


CHECKS = [check_drops, check_fit_and_retire, check_filler, check_full_nothing_posted,
          check_filler_then_whole_buffer, check_workload_filler_rate, check_refused_buffer_code,
          check_batches, check_detects_bad_rule, check_close_path_calibrated,
          check_close_path_candidate_clean, check_close_path_detects_two_cqes_a_cycle,
          check_close_path_detects_dropped_cqe, check_close_path_detects_macro_overuse,
          check_close_path_order_rule, check_close_path_drain_age, check_close_path_line_move,
          check_close_path_leaves_once, check_close_path_rows_free_at_end, check_close_path_row_data,
          check_close_path_far_writes, check_close_path_far_marks, check_close_path_timer_cleared,
          check_close_path_timer_bound, check_close_path_reset, check_close_path_output,
          check_close_path_ready_drop, check_close_path_rule2_base, check_close_path_residue_rows,
          check_close_path_own_row_flag, check_close_path_row_guard, check_close_path_far_write_reopen,
          check_close_path_queue_room, check_close_path_quiet_row, check_close_path_open_phases]


def main():
    failed = 0
    for check in CHECKS:
        try:
            check()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {check.__name__} {error}")
    print(f"{len(CHECKS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    raise SystemExit(main())
