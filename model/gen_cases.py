#!/usr/bin/env python3
"""Writes the testbench's vectors into tests/cases/ from the reference model.

Run from the repository root: python3 model/gen_cases.py
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cid_model as m  # noqa: E402

COMMAND = "python3 model/gen_cases.py"
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CRC_FRAMES = 3

# client table, indexed by the testbench's client number
# (rate, structure, pointer, seed, repeat, false pattern address)
FALSE_AT_STM16 = 8 * 4320 + 9 * 16 + 2000
CLIENTS = [
    (m.OTU1, m.PLAIN, 0, 0, 0, None),
    (m.OTU1, m.PLAIN, 0, 1, 0, None),
    (m.OTU1, m.PLAIN, 0, 2, 0, None),
    (m.OTU1, m.PLAIN, 0, 3, 0, None),
    (m.STM16, m.PLAIN, 522, 0, 0, None),
    (m.STM16, m.PLAIN, 100, 1, 0, None),
    (m.STM16, m.PLAIN, 0, 2, 0, None),
    (m.STM16, m.PLAIN, 782, 3, 0, None),
    (m.STM4, m.PLAIN, 522, 0, 0, None),
    (m.STM4, m.PLAIN, 300, 1, 0, None),
    (m.STM4, m.PLAIN, 10, 2, 0, None),
    (m.STM4, m.PLAIN, 700, 3, 0, None),
    (m.STM1, m.PLAIN, 522, 0, 0, None),
    (m.STM1, m.PLAIN, 0, 1, 0, None),
    (m.STM1, m.PLAIN, 400, 2, 0, None),
    (m.STM4, m.CONCAT_4C, 522, 3, 0, None),
    (m.STM16, m.CONCAT_16C, 300, 3, 0, None),
    (m.STM16, m.CONCAT_4C, 522, 1, 0, None),
    (m.STM16, m.CONCAT_16C, 522, 2, 0, None),
    (m.STM4, m.CONCAT_4C, 200, 0, 0, None),
    # AU-4 #3 at pointer 0 (609 + 2 x 87 = 783)
    (m.STM16, m.PLAIN, 609, 0, 1, FALSE_AT_STM16),
]

# injections per run: (lane, client number, what, bit mask), as the testbench applies them
B1 = "b1"
B3 = "b3"
SM = "sm"
PM = "pm"
PLANS = {
    "types": [(0, 17, B1, 0x01), (0, 17, B3, 0x08), (1, 9, B1, 0x10), (2, 2, SM, 0x01), (2, 2, PM, 0x80),
              (3, 15, B3, 0x04)],
    "stm16": [(3, 16, B3, 0x20)],
    "stm1": [(3, 3, SM, 0x02)],
}
EVENT_OF = {B1: m.EVT_B1, B3: m.EVT_PI_BASE, SM: m.EVT_SM_BIP, PM: m.EVT_PM_BIP}

# Miss-limit runs: client number, HUNT at lock, missed checks before the action, the action and the
# HUNT value that a write or the relock after a leave uses. The lane then misses every check until it
# loses lock, and the model gives the missed check of that burst which ends lock, and the LOF count.
NO_ACTION = 0
HUNT_WRITE = 1
RATE_STEP = 2
RCLK_RESET = 3
CCLK_RESET = 4
ENABLE_LOW = 5
LEAVES = (RATE_STEP, RCLK_RESET, ENABLE_LOW)
MISS_PLANS = [
    (0, 0x541, 0, NO_ACTION, 0x541),
    (4, 0x541, 0, NO_ACTION, 0x541),
    (0, 0x041, 0, NO_ACTION, 0x041),
    (0, 0xF41, 0, NO_ACTION, 0xF41),
    (0, 0x541, 2, HUNT_WRITE, 0x341),
    (0, 0x541, 2, HUNT_WRITE, 0x511),
    (0, 0x561, 3, HUNT_WRITE, 0x261),
    (4, 0x541, 2, HUNT_WRITE, 0x141),
    (0, 0xF41, 3, RATE_STEP, 0x541),
    (0, 0x541, 3, RCLK_RESET, 0x541),
    (0, 0xF41, 3, CCLK_RESET, m.HUNT_RESET),
    (0, 0x541, 3, ENABLE_LOW, 0x541),
]
MISS_OFFSET = 13
MISS_SEED = 5


def lost_words(rate):
    """Words at a frame start that take the whole framing pattern with them."""
    pattern_bytes = 1 if rate == m.OTU1 else 3 * m.N_OF_RATE[rate] - 2
    return (pattern_bytes + 4 + 3) // 4 + 1


def miss_outcome(number, hunt, before, action, hunt_after):
    rate, structure, pointer, seed, repeat, false_at = CLIENTS[number]
    client = m.make_client(rate, structure, pointer, seed, bool(repeat), false_at)
    frame_words = m.SOF_WORDS[rate]
    burst = 2 + before
    if action in LEAVES:
        burst += 2
    missed = set(range(2, 2 + before)) | set(range(burst, burst + 17))
    noise = random.Random(MISS_SEED)
    line = bytearray()
    for frame in range(burst + 18):
        data = bytearray(client.frame())
        if frame in missed:
            for index in range(4 * lost_words(rate)):
                data[index] = noise.randrange(256)
        line += data
    action_word = (1 + before) * frame_words + frame_words // 2
    writes = {action_word: hunt_after} if action in (HUNT_WRITE, CCLK_RESET) else {}
    if action in LEAVES:
        writes = {action_word + 1: hunt_after}
    leaves = [action_word] if action in LEAVES else []
    model = m.FramerModel(rate, lock_frames=hunt & 0xF, miss_frames=(hunt >> 4) & 0xF, otu_miss_frames=hunt >> 8,
                          reject_frames=0, hunt_writes=writes, leaves=leaves)
    events = model.run(m.sd_words(bytes(line), MISS_OFFSET))
    kinds = [kind for kind, _, _ in events]
    if kinds.count("lock") != (2 if action in LEAVES else 1) or kinds.count("lof") != 1:
        raise SystemExit("miss plan %s: unexpected events %s" % ((number, hunt, before, action, hunt_after), events))
    lof_word = [index for kind, index, _ in events if kind == "lof"][0]
    lost_at = (lof_word - 1) // frame_words - burst + 1
    if lost_at < 1:
        raise SystemExit("miss plan %s: lock lost before the burst, %s" % ((number, hunt, before, action, hunt_after), events))
    return lost_at, kinds.count("lof")


def injected_errors(number, what, mask):
    """Bit errors that the receivers find when one frame carries the injection."""
    rate, structure, pointer, seed, repeat, false_at = CLIENTS[number]
    client = m.make_client(rate, structure, pointer, seed, bool(repeat), false_at)
    frames = []
    for index in range(8):
        if index == 3:
            if what == B1:
                client.b1_flip = mask
            elif what == B3:
                client.streams[0].b3_flip = mask
            elif what == SM:
                client.sm_flip = mask
            else:
                client.pm_flip = mask
        frames.append(client.frame())
    if rate == m.OTU1:
        sm_errors, pm_errors, _ = m.otu_receive(client, frames)
        return sum(sm_errors if what == SM else pm_errors)
    b1_errors, b3_errors, _ = m.sdh_receive(client, frames)
    return sum(b1_errors if what == B1 else b3_errors[1:])


def expected_counts(plan):
    lanes = {}
    for lane, number, what, mask in plan:
        model = lanes.setdefault(lane, m.LaneModel())
        model.bip_errors(EVENT_OF[what], injected_errors(number, what, mask))
    rows = []
    for lane in sorted(lanes):
        for event, count in sorted(lanes[lane].counts.items()):
            rows.append((lane << 28) | (event << 20) | count)
    return rows


def write(name, rows, comment):
    path = os.path.join(CASES, name)
    with open(path, "w") as handle:
        handle.write("// generated by %s, do not edit\n" % COMMAND)
        handle.write("// %s\n" % comment)
        for row in rows:
            handle.write("%08x\n" % row)


def main():
    os.makedirs(CASES, exist_ok=True)

    # client table with the CRC-32 of each client's first frames
    rows = []
    for rate, structure, pointer, seed, repeat, false_at in CLIENTS:
        client = m.make_client(rate, structure, pointer, seed, bool(repeat), false_at)
        crc = m.frames_crc(client, CRC_FRAMES)
        rows += [rate, structure, pointer, seed, repeat, false_at or 0, crc, 0]
    write("clients.hex", rows,
          "per client: rate structure pointer seed repeat false_at crc32(first %d frames) 0" % CRC_FRAMES)

    # the false frame start must not confirm the type: the lane locks on it, rejects it once,
    # then locks and confirms on the true frame (the testbench starts the hunt near word 8,900,
    # shortly before the false pattern)
    rate, structure, pointer, seed, repeat, false_at = CLIENTS[20]
    client = m.make_client(rate, structure, pointer, seed, True, false_at)
    false_start = false_at - (3 * client.n - 2)
    errors = m.sdh_false_alignment_errors(client, false_start, frames=4)
    if min(errors) <= 2:
        raise SystemExit("false frame start would confirm: %s" % errors)
    client = m.make_client(rate, structure, pointer, seed, True, false_at)
    line = b"".join(client.frame() for _ in range(12))
    events = m.FramerModel(rate, reject_frames=3).run(m.sd_words(line[4 * 8900:], 7))
    kinds = [kind for kind, _, _ in events]
    if "confirm" not in kinds:
        raise SystemExit("the model never confirms the true frame: %s" % events)
    rejects = kinds[:kinds.index("confirm")].count("reject")
    write("false_lock.hex", [false_start, rejects],
          "false frame start (byte of the frame) and REJECT count; B1 errors there per frame %s; events %s"
          % (errors, events))

    for name, plan in PLANS.items():
        write("expect_%s.hex" % name, expected_counts(plan) + [0xFFFFFFFF],
              "lane[31:28] event[27:20] count[19:0], ends with ffffffff; plan %s" % plan)

    rows = []
    for number, hunt, before, action, hunt_after in MISS_PLANS:
        lost_at, lof = miss_outcome(number, hunt, before, action, hunt_after)
        rows += [number, hunt, (action << 28) | (before << 16) | hunt_after, (lof << 16) | lost_at]
    write("expect_miss.hex", rows + [0xFFFFFFFF],
          "per run: client, HUNT at lock, action[31:28] misses before it[23:16] HUNT after[11:0], "
          "then LOF count[31:16] and the missed check of the last burst that ends lock[15:0]")

    # rate meter: gate, tolerance and the counts of each type
    top = m.TopModel(gate=550, tolerance=16)
    rows = [top.gate, top.tolerance]
    for rate in (m.STM1, m.STM4, m.STM16, m.OTU1):
        rows.append(round(top.expected_count(rate)))
    slow = m.TopModel(gate=100, tolerance=16)
    rows.append(round(slow.expected_count(m.STM16, ppm=-2000)))
    write("rate_meter.hex", rows,
          "gate tolerance, counts per gate of STM-1 STM-4 STM-16 OTU1, then STM-16 at 2000 ppm slow over 100 units")


if __name__ == "__main__":
    main()
