#!/usr/bin/env python3
# =============================================================================
#  check_selftest.py   The checker on a made-up capture and its faults
# =============================================================================
import copy
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(__file__))

import atw_case  # noqa: E402
import atw_check  # noqa: E402
from atwmodel import telemetry as tm  # noqa: E402
from atwmodel.crc import fcs  # noqa: E402
from atwmodel.switch import ReportModel, SwitchConfig, SwitchModel  # noqa: E402

CASE = """
case checker_selftest
counter RX_FRAMES[0] TX_FRAMES[1] TX_FRAMES[2] FDB_LEARN
frame 1 at 1 len 64 da ff:ff:ff:ff:ff:ff sa 02:00:00:00:00:02
frame 0 at 3 len 64 da 02:00:00:00:00:02 sa 02:00:00:00:00:01
frame 0 at 4 len 200 shim 2 8 da 02:00:00:00:00:02 sa 02:00:00:00:00:01
frame 0 at 5 len 300 da 02:00:00:00:00:02 sa 02:00:00:00:00:01
end
"""

TELEMETRY_CASE = CASE.replace("end\n", "telemetry full\nend\n")

BACKLOG_CASE = """
case checker_backlog
counter TX_FRAMES[1]
option max_backlog_gap_bytes 12
check latency off
frame 1 at 1 len 64 da ff:ff:ff:ff:ff:ff sa 02:00:00:00:00:02
""" + "".join("frame 0 at %.1f len %d da 02:00:00:00:00:02 sa 02:00:00:00:00:01\n" % (2.0 + 0.2 * index, 69 + index)
              for index in range(8)) + "frame 0 at 9 len 80 da 02:00:00:00:00:02 sa 02:00:00:00:00:01\nend\n"


STRIP_CASE = """
case checker_strip
counter TX_FRAMES[1] STACK_STRIPPED[1]
option start_offset_ns 644
option strip_worst 3,17,9
frame 1 at 1 len 64 da ff:ff:ff:ff:ff:ff sa 02:00:00:00:00:02
""" + "".join("frame 0 at %.1f len %d shim 3 8 da 02:00:00:00:00:02 sa 02:00:00:00:00:01\n" % (3.0 + index, 116 + index)
              for index in range(4)) + "end\n"


ACCOUNT_CASE = """
case checker_account
counter RX_FRAMES[*] RX_TRUNCATED[*] RX_OVERFLOW[*]
expect account ING_RESET QUEUE_FLUSHED
option reset_waiting 1
option reset_admission 1
frame 1 at 1 len 64 da ff:ff:ff:ff:ff:ff sa 02:00:00:00:00:02
frame 0 at 3 len 64 da 02:00:00:00:00:02 sa 02:00:00:00:00:01 maydrop
frame 0 at 4 len 200 da 02:00:00:00:00:02 sa 02:00:00:00:00:01 maydrop
frame 0 at 5 len 300 da 02:00:00:00:00:02 sa 02:00:00:00:00:01 maydrop
end
"""


# Three classes from ports 0, 2 and 4 to sink port 1, 200-byte frames that
# all arrive before the first leaves, under quanta of 256, 512 and 768 bytes
SHARE_QUANTA = (256, 512, 768)


def share_case_text(count):
    return """
case checker_shares
counter TX_FRAMES[1]
option drr_shares 1
frame 1 at 1 len 64 da ff:ff:ff:ff:ff:ff sa 02:00:00:00:00:02
""" + "".join("frame %d at %.2f len 200 vlan 5 pcp %d da 02:00:00:00:00:02 sa 02:00:00:00:00:%02x\n"
              % (port, 2.0 + 0.01 * index, 2 * klass, port + 1)
              for index in range(count) for klass, port in ((0, 0), (1, 2), (2, 4))) + "end\n"


# Three 1,000-byte class 0 frames and then a 64-byte class 3 frame from port 0
# to sink port 1
CLASS3_CASE = """
case checker_class3
counter TX_FRAMES[1]
option class3_first 1
frame 1 at 1 len 64 da ff:ff:ff:ff:ff:ff sa 02:00:00:00:00:02
""" + "".join("frame 0 at %.1f len 1000 vlan 5 pcp 0 da 02:00:00:00:00:02 sa 02:00:00:00:00:01\n" % (3.0 + 0.1 * index)
              for index in range(3)) + \
    "frame 0 at 4 len 64 vlan 5 pcp 6 da 02:00:00:00:00:02 sa 02:00:00:00:00:01\nend\n"


PARITY_CASE = CASE.replace("counter RX_FRAMES[0]", "counter PARITY_ERR[1] RX_FRAMES[0]") \
    .replace("len 200 shim 2 8 da 02:00:00:00:00:02 sa 02:00:00:00:00:01",
             "len 200 shim 2 8 da 02:00:00:00:00:02 sa 02:00:00:00:00:01 parity") \
    .replace("len 300 da 02:00:00:00:00:02 sa 02:00:00:00:00:01",
             "len 300 da 02:00:00:00:00:02 sa 02:00:00:00:00:01 parity")


def make_capture(case, directory, spacing=None, sink_mask=0):
    """A capture that a correct switch would produce for the case. With
    ``spacing``, each port sends its copies back to back with that many idle
    byte times between them, from the first copy's time on. A sink mask is
    written before the first frame."""
    model = SwitchModel(SwitchConfig(sink_mask=sink_mask))
    lines = []
    if sink_mask:
        lines.append("REG 0.000 W 0014 %08x 0" % sink_mask)
    counters = {}
    tx = {}
    for frame in case.frames:
        rx_time = frame.at_us * 1000.0 + 100.0
        lines.append("RXS %d %d %.3f" % (frame.port, frame.id, rx_time))
        lines.append("RXE %d %d %.3f ok %d" % (frame.port, frame.id, rx_time + 600.0, frame.length))
        result = model.receive(frame.port, frame.wire())
        for name, value in result.counters.items():
            counters[name] = counters.get(name, 0) + value
        for egress in result.copies:
            data = bytearray(egress.data)
            tx_time = rx_time + 1500.0 + 37.0 * egress.port
            if spacing is not None and tx.get(egress.port):
                last_time, last_data = tx[egress.port][-1]
                tx_time = last_time + (len(last_data) + 8 + spacing) * 8.0
            if egress.record_offset is not None:
                start = egress.record_offset
                data[start + 4:start + 8] = int(rx_time + 5000).to_bytes(4, "big")
                data[start + 8:start + 12] = int(round(tx_time - rx_time)).to_bytes(4, "big")
                data[-4:] = fcs(bytes(data[:-4]))
            tx.setdefault(egress.port, []).append((tx_time, bytes(data)))
    for port, frames in tx.items():
        for index, (time, data) in enumerate(frames):
            lines.append("TXF %d %.3f %d 1 0 0 %d %s" % (port, time, len(data), index, data.hex()))
    for name in case.counters:
        lines.append("CTR %s %d 0" % (name, counters.get(name, 0)))
    lines.append("END 9000.000 0")
    with open(os.path.join(directory, "capture.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def add_reports(lines, closed=None):
    """Reports that a correct switch would send for the capture's copies:
    events in the checker's order, numbered at admission. The copy sent at
    ``closed`` (port, transmit time) has its event refused, as while the
    ordered buffer is closed, and every copy's event is logged 200 ns before
    it leaves."""
    received = {}
    for line in lines:
        words = line.split()
        if words[0] == "RXS":
            received[int(words[2])] = float(words[3])
    model = SwitchModel()
    copies = []
    frames = {}
    for line in lines:
        words = line.split()
        if words[0] == "TXF":
            data = bytes.fromhex(words[8])
            copies.append((float(words[2]) + 0.625 * len(data), int(words[1]), data, float(words[2])))
    reports = ReportModel()
    sequencer = tm.Sequencer()
    out = []
    events = []
    refused = 0
    case = atw_case.Case(CASE_PATH)
    for frame in case.frames:
        result = model.receive(frame.port, frame.wire())
        for egress in result.copies:
            frames[egress.data[:14] + bytes([egress.port]), len(egress.data)] = (result.frame, egress)
    for time, port, data, tx_time in sorted(copies):
        for (head, length), (frame, egress) in frames.items():
            if head == data[:14] + bytes([port]) and length == len(data) and not egress.mismatch(data):
                local = egress.record(data)
                flow_hash = tm.DigestEvent.from_frame(frame, local).flow_hash
                events.append("DGEV %.3f %d %08x" % (tx_time - 200.0, port, flow_hash))
                if (port, tx_time) == closed:
                    # the postcard is still built, and dropped at admission
                    if reports.sampler.sample(port):
                        sequencer.admit(tm.postcard(tm.DigestEvent.from_frame(frame, local, True)), False)
                        reports.counters["REPORT_POSTCARD"] += 1
                        reports.counters["REPORT_DROP"] += 1
                    refused += 1
                    break
                verdict, card = reports.copy(frame, local)
                for report in (verdict.report, card):
                    if report is not None:
                        numbered = sequencer.admit(report)
                        words = [numbered[index:index + 4].hex() for index in range(0, len(numbered), 4)]
                        out.append("REP %.3f %s" % (time + 5000.0, " ".join(words)))
                break
    counters = dict(reports.counters)
    counters["DIGEST_DROP"] = refused
    tail = ["CTR %s %d 0" % (name, counters.get(name, 0)) for name in atw_case.TELEMETRY_COUNTERS]
    body = [line for line in lines if not line.startswith("END")]
    if closed is not None:
        body += events
    return ["RSTX 50.000 core 0"] + body + out + tail + ["END 9000.000 0"]


def edit_report(lines, which, change):
    result = list(lines)
    seen = 0
    for index, line in enumerate(result):
        if line.startswith("REP "):
            if seen == which:
                words = line.split()
                data = bytearray(bytes.fromhex("".join(words[2:])))
                change(data)
                words = words[:2] + [data[i:i + 4].hex() for i in range(0, len(data), 4)]
                result[index] = " ".join(words)
                break
            seen += 1
    return result


def renumber(lines, start):
    """Shift the sequence number of every report from report ``start`` on."""
    result = list(lines)
    seen = 0
    for index, line in enumerate(result):
        if line.startswith("REP "):
            if seen >= start:
                words = line.split()
                words[3] = "%08x" % (int(words[3], 16) + 1)
                result[index] = " ".join(words)
            seen += 1
    return result


def verdict(directory, lines):
    with open(os.path.join(directory, "capture.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    checker = atw_check.Checker(directory)
    return checker.run(), checker.failures


def mutate_tx(lines, port, which, change):
    result = copy.copy(lines)
    seen = 0
    for index, line in enumerate(result):
        words = line.split()
        if words[0] == "TXF" and int(words[1]) == port:
            if seen == which:
                result[index] = change(words)
                break
            seen += 1
    return result


def flip_byte(words):
    data = bytearray.fromhex(words[8])
    data[30] ^= 0x10
    data[-4:] = fcs(bytes(data[:-4]))
    return " ".join(words[:8] + [data.hex()])


def fcs_changed(mask):
    """The frame's FCS bytes XORed with ``mask``, 0xFF giving the complement."""
    def change(words):
        data = bytearray.fromhex(words[8])
        data[-4:] = bytes(byte ^ mask for byte in data[-4:])
        return " ".join(words[:8] + [data.hex()])
    return change


def late(words):
    return " ".join(words[:2] + ["%.3f" % (float(words[2]) + 15.0)] + words[3:])


def shift(delay):
    def change(words):
        return " ".join(words[:2] + ["%.3f" % (float(words[2]) + delay)] + words[3:])
    return change


def share_order(classes, quanta):
    """Indexes of the frames of ``classes`` (the class of each frame, all
    200 bytes) in the order that deficit round robin sends them, or in
    plain round robin when ``quanta`` is None."""
    queues = {klass: [index for index, item in enumerate(classes) if item == klass] for klass in range(3)}
    deficit = {klass: 0 for klass in range(3)}
    order = []
    while any(queues.values()):
        for klass in range(3):
            if not queues[klass]:
                deficit[klass] = 0
                continue
            if quanta is None:
                order.append(queues[klass].pop(0))
                continue
            deficit[klass] += quanta[klass]
            while queues[klass] and deficit[klass] >= 200:
                deficit[klass] -= 200
                order.append(queues[klass].pop(0))
    return order


def share_capture(case, directory, quanta):
    """Port 1 sends the class frames back to back from 20 us on, in the
    order that ``quanta`` give, after the writes of the quanta."""
    lines = [line for line in make_capture(case, directory, sink_mask=0x02) if not line.startswith("END")]
    frames = [line for line in lines if line.startswith("TXF 1 ")]
    classes = [klass for _ in range(len(frames) // 3) for klass in range(3)]
    timed = []
    for slot, index in enumerate(share_order(classes, quanta)):
        words = frames[index].split()
        words[2] = "%.3f" % (20000.0 + slot * 220 * 8.0)
        words[7] = str(slot)
        timed.append(" ".join(words))
    writes = ["REG 500.000 W %04x %08x 0" % (0x002C + 4 * klass, value) for klass, value in enumerate(SHARE_QUANTA)]
    rest = [line for line in lines if not line.startswith("TXF 1 ")]
    counters = [line for line in rest if line.startswith("CTR TX_FRAMES[1]")]
    rest = [line for line in rest if not line.startswith("CTR TX_FRAMES[1]")]
    return writes + rest + timed + ["CTR TX_FRAMES[1] %d 0" % len(timed)] * bool(counters) + \
        ["END 900000.000 0"]


def class3_capture(case, directory, order, written=(100, 200, 300, 400), decided=(150, 1000, 2000, 3000),
                   decisions=None, logged=True):
    """Port 1 sends its four frames back to back from 4,637 ns on, in
    ``order`` (indexes in arrival order), each with the start line of a
    frame that began on its lead. The class queue log writes the four copies
    at port 1 in the core cycles ``written`` (in arrival order) and serves
    them in the cycles ``decided``, in the order ``decisions`` (the order
    sent unless given). Every other port writes each of its copies 10 cycles
    before serving it."""
    lines = [line for line in make_capture(case, directory, sink_mask=0x02) if not line.startswith("END")]
    frames = [line for line in lines if line.startswith("TXF 1 ")]
    rest = [line for line in lines if not line.startswith("TXF 1 ")]
    timed = []
    time = 4637.0
    for slot, index in enumerate(order):
        words = frames[index].split()
        words[2] = "%.3f" % time
        words[7] = str(slot)
        timed.append(" ".join(words))
        time += (int(words[3]) + 8 + 12) * 8.0
    starts = ["EGS %s %.3f 60 71 17 9" % (line.split()[1], float(line.split()[2]) - 644.0)
              for line in rest + timed if line.startswith("TXF ")]
    if not logged:
        return rest + timed + starts + ["END 90000.000 0"]

    # class, ingress port and stored length of each copy at port 1
    copies = [(3 if index == 3 else 0, 0, int(frames[index].split()[3]) - 4) for index in range(4)]
    queue = []
    for index, cycle in enumerate(written):
        queue.append("QENQ %.3f %d 1 %d %d %d" % ((10.0 * cycle, cycle) + copies[index]))
    for index, cycle in zip(decisions or order, decided):
        queue.append("QDEQ %.3f %d 1 %d %d %d" % ((10.0 * cycle, cycle) + copies[index]))
    for line in rest:
        words = line.split()
        if words[0] == "TXF":
            index = int(words[7])
            fields = (0, 1, 60) if index == 0 else copies[index - 1]
            queue.append("QENQ %.3f %d %s %d %d %d" % ((1000.0 * index + 100.0, 100 * index + 10, words[1]) + fields))
            queue.append("QDEQ %.3f %d %s %d %d %d" % ((1000.0 * index + 200.0, 100 * index + 20, words[1]) + fields))
    return rest + timed + starts + queue + ["END 90000.000 0"]


DIRECTORY = tempfile.mkdtemp(prefix="atw_check_")
CASE_PATH = os.path.join(DIRECTORY, "case.case")


def main():
    directory = DIRECTORY
    path = CASE_PATH
    with open(path, "w") as handle:
        handle.write(CASE)
    case = atw_case.Case(path)
    case.write(directory)
    good = make_capture(case, directory)

    tx_lines = [line for line in good if line.startswith("TXF 1 ")]
    swapped = [line for line in good if not line.startswith("TXF 1 ")] + \
        [tx_lines[0], tx_lines[2], tx_lines[1]]
    faults = {
        "good capture": (good, True),
        "payload byte changed": (mutate_tx(good, 1, 1, flip_byte), False),
        "frame missing": ([line for line in good if line != tx_lines[2]], False),
        "hop latency 15 ns off": (mutate_tx(good, 1, 2, late), False),
        "flow out of order": (swapped, False),
        "counter wrong": ([line.replace("CTR TX_FRAMES[1] 3", "CTR TX_FRAMES[1] 4") for line in good],
                          False),
        "no END line": ([line for line in good if not line.startswith("END")], False),
        "testbench error": (good + ["ERR 10.0 phy1 made-up fault"], False),
    }
    problems = run_faults(directory, faults)

    # telemetry: the same capture with the reports a correct switch sends
    path = os.path.join(directory, "telemetry.case")
    with open(path, "w") as handle:
        handle.write(TELEMETRY_CASE)
    atw_case.Case(path).write(directory)
    good = add_reports(good)
    drop_counter = [line.replace("CTR REPORT_DROP 0 0", "CTR REPORT_DROP 1 0") for line in good]
    reports = [line for line in good if line.startswith("REP")]

    def bin_changed(data):
        data[10] ^= 1

    def restart_cleared(data):
        data[2] &= 0xFE

    def record_latency(data):
        data[23] ^= 0x04

    faults = {
        "telemetry good": (good, True),
        "report field changed": (edit_report(good, 1, bin_changed), False),
        "local record changed": (edit_report(good, 2, record_latency), False),
        "restart flag missing": (edit_report(good, 0, restart_cleared), False),
        "gap not counted": (renumber(good, 2), False),
        "counted drop, no gap": (drop_counter, False),
        "report dropped, counted": ([line for line in drop_counter if line != reports[1]], True),
        "report missing": ([line for line in good if line != reports[1]], False),
        "telemetry counters absent": ([line.replace(" 0 0", " 0 1") if line.startswith("CTR REPORT")
                                       else line for line in good], False),
        "no reports": ([line for line in good if not line.startswith("REP")], False),
        "suppressed count wrong": ([line.replace("CTR REPORT_SUPPRESSED 1 0", "CTR REPORT_SUPPRESSED 2 0")
                                    for line in good], False),
    }
    problems += run_faults(directory, faults)

    # a new flow whose first event comes during a bridge reset
    path = os.path.join(directory, "closed.case")
    with open(path, "w") as handle:
        handle.write(TELEMETRY_CASE.replace("end\n", "expect telemetry closed\nend\n"))
    atw_case.Case(path).write(directory)
    base = make_capture(case, directory)
    first = [line.split() for line in base if line.startswith("TXF 1 ")][0]
    closed_copy = (1, float(first[2]))
    window = ["RSTX %.3f bridge 1" % (closed_copy[1] - 600.0),
              "RSTX %.3f bridge 0" % (closed_copy[1] + 60.0)]
    closed = add_reports(base, closed_copy)
    closed = closed[:1] + window + closed[1:]

    # the event let through: the flow is entered, its report refused and
    # counted, and the next copy finds the entry
    through = add_reports(base)
    through_reports = [line for line in through if line.startswith("REP")]
    through = [line for line in through if line != through_reports[1]]
    through = [line.replace("CTR REPORT_DROP 0 0", "CTR REPORT_DROP 1 0") for line in through]
    through = through[:1] + window + [line for line in closed if line.startswith("DGEV")] + through[1:]
    edge = "DGEV %.3f 1 " % (closed_copy[1] - 200.0)
    faults = {
        "closed good": (closed, True),
        "closed event let through": (through, False),
        "closed DIGEST_DROP zero": ([line.replace("CTR DIGEST_DROP 1 0", "CTR DIGEST_DROP 0 0")
                                     for line in closed], False),
        "closed event at an edge": ([line.replace(edge, "DGEV %.3f 1 " % (closed_copy[1] + 100.0))
                                     for line in closed], False),
    }
    problems += run_faults(directory, faults)

    # loose mode, which matches reports to copies by content alone
    path = os.path.join(directory, "loose.case")
    with open(path, "w") as handle:
        handle.write(CASE.replace("end\n", "telemetry loose\noption expect_export_stalled 1\nend\n"))
    atw_case.Case(path).write(directory)
    stalled = good + ["EXPST 100.000 1"]

    def key_changed(data):
        data[30] ^= 0x01

    def hop_count_changed(data):
        data[9] ^= 0x10

    faults = {
        "loose good": (stalled, True),
        "loose key changed": (edit_report(stalled, 3, key_changed), False),
        "loose hop count changed": (edit_report(stalled, 2, hop_count_changed), False),
        "loose digest count low": ([line.replace("CTR REPORT_DIGEST 9 0", "CTR REPORT_DIGEST 3 0")
                                    for line in stalled], False),
        "export never stalled": (good, False),
    }
    problems += run_faults(directory, faults)

    # late starts: copies queued long before the frame ahead of them leaves
    # at the minimum gap, then one of them a byte time late, and the last
    # frame later still, when nothing was queued behind the one before
    path = os.path.join(directory, "gaps.case")
    with open(path, "w") as handle:
        handle.write(BACKLOG_CASE)
    gaps_case = atw_case.Case(path)
    gaps_case.write(directory)
    back_to_back = make_capture(gaps_case, directory, spacing=12)
    faults = {
        "backlog at minimum gap": (back_to_back, True),
        "late start in backlog": (mutate_tx(back_to_back, 1, 3, shift(8.0)), False),
        "gap with nothing queued": (mutate_tx(back_to_back, 1, 8, shift(3000.0)), True),
    }
    problems += run_faults(directory, faults)

    # worst grant pattern: every port at its three bounds and no late start
    path = os.path.join(directory, "worst.case")
    with open(path, "w") as handle:
        handle.write(CASE.replace("end\n", "option worst_grant_bounds 17,14,8\nend\n"))
    atw_case.Case(path).write(directory)
    base = [line for line in make_capture(case, directory) if not line.startswith("END")]
    timing = ["EGT %d desc 40 17 17 first 40 14 3 gaps 300 8 8 late 0" % port for port in range(8)]

    def worst(port, text):
        return base + [text if line.startswith("EGT %d " % port) else line for line in timing] + \
            ["END 9000.000 0"]

    faults = {
        "worst grant at bounds": (base + timing + ["END 9000.000 0"], True),
        "worst grant late start": (worst(3, "EGT 3 desc 40 17 17 first 40 14 3 gaps 300 8 8 late 1"), False),
        "worst grant descriptor early": (worst(5, "EGT 5 desc 40 9 17 first 40 14 3 gaps 300 8 8 late 0"), False),
        "worst grant first short": (worst(0, "EGT 0 desc 40 17 17 first 40 12 5 gaps 300 8 8 late 0"), False),
        "worst grant spare gap": (worst(7, "EGT 7 desc 40 17 17 first 40 14 3 gaps 300 3 8 late 0"), False),
        "worst grant line missing": (base + timing[1:] + ["END 9000.000 0"], False),
    }
    problems += run_faults(directory, faults)

    # frame starts: every frame 644 ns from its grant edge to the pins, the
    # three-record strips at port 1 with their descriptor and first word at
    # the bounds of a port that reads alone
    path = os.path.join(directory, "strip.case")
    with open(path, "w") as handle:
        handle.write(STRIP_CASE)
    atw_case.Case(path).write(directory)
    base = [line for line in make_capture(atw_case.Case(path), directory, sink_mask=0x02)
            if not line.startswith("END")]

    def starts(late_port=None, pin_only=False, first=9, desc=None):
        lines = []
        seen = {}
        for line in base:
            words = line.split()
            if words[0] != "TXF":
                lines.append(line)
                continue
            port, time = int(words[1]), float(words[2])
            index = seen.get(port, 0)
            seen[port] = index + 1
            header, start = 60, 71
            if (port, index) == late_port:
                time += 8.0
                words[2] = "%.3f" % time
                if not pin_only:
                    header, start = 72, 72
            lines.append(" ".join(words))
            descriptor = desc if desc is not None and (port, index) == (1, 2) else 17
            lines.append("EGS %d %.3f %d %d %d %d" % (port, float(line.split()[2]) - 644.0, header, start,
                                                       descriptor, first if port == 1 else 9))
        return lines + ["END 9000.000 0"]

    faults = {
        "start at the lead": (starts(), True),
        "start one cycle late": (starts(late_port=(1, 3)), False),
        "start late at the pins only": (starts(late_port=(1, 1), pin_only=True), False),
        "start line missing": ([line for line in starts() if not line.startswith("EGS 1 ")][:-1] +
                               [line for line in starts() if line.startswith("EGS 1 ")][1:] +
                               ["END 9000.000 0"], False),
        "strip worst not reached": (starts(first=7), False),
        "strip descriptor early": (starts(desc=12), False),
    }
    problems += run_faults(directory, faults)

    # rate and reset targets, each on a capture that misses it
    base = [line for line in make_capture(case, directory) if not line.startswith("END")]
    targets = {
        "egress load target": ("option min_egress_load 0.999", base, base),
        "export rate target": ("option min_export_mbs 256", base, base),
        "FLAGA stall target": ("option min_flaga_us 100",
                               base + ["FLAGA 1000.000 1", "FLAGA 200000.000 0"],
                               base + ["FLAGA 1000.000 1", "FLAGA 50000.000 0"]),
        "access after reset": ("option max_access_after_reset_ns 2000",
                               base + ["REGREQ 1000.000 000c", "RSTX 2000.000 core 1",
                                       "RSTX 3000.000 core 0", "REGREQ 3300.000 0000"],
                               base + ["REGREQ 1000.000 000c", "RSTX 2000.000 core 1",
                                       "RSTX 3000.000 core 0", "REGREQ 6000.000 0000"]),
    }
    for name, (option, passing, failing) in targets.items():
        path = os.path.join(directory, "target.case")
        with open(path, "w") as handle:
            handle.write(CASE.replace("end\n", option + "\nend\n"))
        atw_case.Case(path).write(directory)
        faults = {name + " missed": (failing + ["END 9000.000 0"], False)}
        if passing is not base:
            faults[name + " met"] = (passing + ["END 9000.000 0"], True)
        problems += run_faults(directory, faults)
    # PHY management: one read of PHY 1 on bus 0, busy seen during the frame
    # and cleared after it, the data through MDIO_DATA
    path = os.path.join(directory, "management.case")
    with open(path, "w") as handle:
        handle.write(CASE)
    atw_case.Case(path).write(directory)
    base = [line for line in make_capture(case, directory) if not line.startswith("END")]
    management = ["REGREQ 1000.000 0070", "REG 1300.000 W 0070 a0220000 0",
                  "REGREQ 1400.000 0070", "REG 1700.000 R 0070 a0220000 0",
                  "MDIO 14000.000 27000.000 0 R 1 2 8109 1 32",
                  "REGREQ 27500.000 0070", "REG 27800.000 R 0070 20220000 0",
                  "REGREQ 28000.000 0074", "REG 28300.000 R 0074 00008109 0",
                  "MDC 0 64 400.000 200.000 200.000 200.000 200.000",
                  "MDC 1 0 0.000 0.000 0.000 0.000 0.000"]

    def managed(old, new):
        return base + [new if line == old else line for line in management] + ["END 9000.000 0"]

    faults = {
        "mdio good": (base + management + ["END 9000.000 0"], True),
        "mdio MDC high short": (managed(management[9], "MDC 0 64 400.000 9.999 200.000 200.000 200.000"), False),
        "mdio MDC period short": (managed(management[9], "MDC 0 64 399.979 200.000 199.989 200.000 200.000"),
                                  False),
        "mdio hold short": (managed(management[9], "MDC 0 64 400.000 200.000 200.000 200.000 9.999"), False),
        "mdio data differs": (managed(management[8], "REG 28300.000 R 0074 00008108 0"), False),
        "mdio busy early": (managed(management[3], "REG 1700.000 R 0070 20220000 0"), False),
        "mdio busy late": (managed(management[6], "REG 27800.000 R 0070 a0220000 0"), False),
        "mdio wrong bus": (managed(management[4], "MDIO 14000.000 27000.000 1 R 1 2 8109 1 32"), False),
        "mdio absent not high": (managed(management[4], "MDIO 14000.000 27000.000 0 R 1 2 7fff 0 32"), False),
        "mdio preamble short": (managed(management[4], "MDIO 14000.000 27000.000 0 R 1 2 8109 1 31"), False),
        "mdio no timing": (managed(management[9], "MDC 0 0 0.000 0.000 0.000 0.000 0.000"), False),
        "mdio frame missing": (managed(management[4], "NOTE 14000.000 none"), False),
    }
    problems += run_faults(directory, faults)

    # report commits: within the interval, past it, past it behind eight
    # command sequences, and words left open at the end
    commands = ["CMDR %d" % (2990 + 14 * index) for index in range(8)]
    faults = {
        "commit in time": (base + ["PKTE 3016 1976 64", "END 9000.000 0"], True),
        "commit late": (base + ["PKTE 3100 1976 64", "END 9000.000 0"], False),
        "commit behind commands": (base + commands + ["PKTE 3100 1976 64", "END 9000.000 0"], True),
        "commit late behind commands": (base + commands + ["PKTE 3200 1976 64", "END 9000.000 0"], False),
        "words left open": (base + ["PKTO 3100 1976 64", "END 9000.000 0"], False),
    }
    problems += run_faults(directory, faults)
    path = os.path.join(directory, "commit.case")
    with open(path, "w") as handle:
        handle.write(CASE.replace("end\n", "option min_commit_commands 9\nend\n"))
    atw_case.Case(path).write(directory)
    faults = {"commit commands too few": (base + commands + ["PKTE 3100 1976 64", "END 9000.000 0"], False)}
    problems += run_faults(directory, faults)

    # frame account across a core reset: the ingress bus ends, the reset
    # census and the counters against the frames that left
    path = os.path.join(directory, "account.case")
    with open(path, "w") as handle:
        handle.write(ACCOUNT_CASE)
    account_case = atw_case.Case(path)
    account_case.write(directory)
    base = [line for line in make_capture(account_case, directory) if not line.startswith("END")]
    ends = ["INGE %.3f %d" % (frame.at_us * 1000.0 + 800.0, frame.port) for frame in account_case.frames]
    census = ["REGREQ 0.000 0000", "RSTQ 4900.000 2 1"]
    good = base + ends + census + ["END 9000.000 0"]
    last = [line for line in good if line.startswith("TXF 1 ")][-1]
    lost = [line for line in good if line != last]
    faults = {
        "account good": (good, True),
        "account frame lost": (lost, False),
        "account loss counted": ([line.replace("CTR ING_RESET 0 0", "CTR ING_RESET 1 0") for line in lost],
                                 True),
        "account counted twice": ([line.replace("CTR ING_RESET 0 0", "CTR ING_RESET 1 0")
                                   .replace("CTR QUEUE_FLUSHED 0 0", "CTR QUEUE_FLUSHED 1 0")
                                   for line in lost], False),
        "account RX FIFO loss": ([line for line in lost if line != ends[-1]], False),
        "account RX FIFO loss counted": ([line.replace("CTR ING_RESET 0 0", "CTR ING_RESET 1 0")
                                          for line in lost if line != ends[-1]], True),
        "account RX count wrong": ([line.replace("CTR RX_TRUNCATED[2] 0 0", "CTR RX_TRUNCATED[2] 1 0")
                                    for line in good], False),
        "account no admission": ([line.replace("RSTQ 4900.000 2 1", "RSTQ 4900.000 2 0") for line in good],
                                 False),
    }
    problems += run_faults(directory, faults)

    # buffer parity errors: two marked frames leave port 1 with the inverted
    # FCS, each with its store word in the capture
    path = os.path.join(directory, "parity.case")
    with open(path, "w") as handle:
        handle.write(PARITY_CASE)
    parity_case = atw_case.Case(path)
    parity_case.write(directory)
    base = [line for line in make_capture(parity_case, directory) if not line.startswith("END")]
    words = ["PINJ 3000.000 0010 0001", "PINJ 4000.000 0810 0002"]
    good = [line.replace("CTR PARITY_ERR[1] 0 0", "CTR PARITY_ERR[1] 2 0") for line in base]
    good = mutate_tx(mutate_tx(good, 1, 1, fcs_changed(0xFF)), 1, 2, fcs_changed(0xFF))
    good = good + words + ["END 9000.000 0"]
    faults = {
        "parity good": (good, True),
        "parity FCS good": (mutate_tx(good, 1, 2, fcs_changed(0xFF)), False),
        "parity FCS not inverted": (mutate_tx(good, 1, 2, fcs_changed(0x01)), False),
        "parity word missing": ([line for line in good if line != words[1]], False),
        "parity word two lanes": ([line.replace(words[1], "PINJ 4000.000 0810 0003") for line in good],
                                  False),
        "parity count wrong": ([line.replace("CTR PARITY_ERR[1] 2 0", "CTR PARITY_ERR[1] 1 0")
                                for line in good], False),
    }
    problems += run_faults(directory, faults)
    with open(path, "w") as handle:
        handle.write(PARITY_CASE.replace("end\n", "option parity_cover 1\nend\n"))
    atw_case.Case(path).write(directory)
    problems += run_faults(directory, {"parity rows and lanes missed": (good, False)})

    # counter accesses and a PPS_NEXT write that meet their events
    path = os.path.join(directory, "meet.case")
    with open(path, "w") as handle:
        handle.write(CASE.replace("end\n", "option meet_counters read:TX_FRAMES[1],clear:TX_FRAMES[1]\n"
                                            "option meet_pps 1\nend\n"))
    atw_case.Case(path).write(directory)
    base = [line for line in make_capture(case, directory) if not line.startswith("END")]
    base = [line.replace("CTR TX_FRAMES[1] 3", "CTR TX_FRAMES[1] 2") for line in base]
    read = "STV 7000.000 111c 0 1 1 1"
    clear = "STV 7500.000 111c 1 1 0 1"
    write = "PPSW 8000.000 0 10000000"
    answer = "REG 8400.000 R 0058 10000000 0"
    extra = [read, clear, write, "PPS 7975.000", "PPSE 8000.000", "PPSL 8975.000", "REGREQ 8100.000 0058",
             answer]
    good = base + extra + ["END 9000.000 0"]
    faults = {
        "meetings good": (good, True),
        "counter read unmet": ([line.replace(read, "STV 7000.000 111c 0 0 1 1") for line in good], False),
        "counter read value": ([line.replace(read, "STV 7000.000 111c 0 1 2 1") for line in good], False),
        "cleared not counted": ([line.replace("CTR TX_FRAMES[1] 2", "CTR TX_FRAMES[1] 3") for line in good],
                                False),
        "PPS write a cycle late": ([line.replace(write, "PPSW 8010.000 0 10000000") for line in good], False),
        "PPS_NEXT read wrong": ([line.replace(answer, "REG 8400.000 R 0058 4b9aca00 0") for line in good],
                                False),
    }
    problems += run_faults(directory, faults)

    # a read and clear loop, a PPS try placed from its write and the
    # DIGEST_DROP total
    with open(path, "w") as handle:
        handle.write(CASE.replace("end\n", "option meet_pps_offsets 0\noption meet_drop_total 1\nend\n"))
    atw_case.Case(path).write(directory)
    loop = "MEET 8600.000 111c 12 1 1"
    arm = "PPSR 7990.000 2"
    drops = "DDROP 5 5"
    good = base + extra + [loop, arm, drops, "CTR DIGEST_DROP 5 0", "END 9000.000 0"]
    faults = {
        "meet loop good": (good, True),
        "meet loop clear unmet": ([line.replace(loop, "MEET 8600.000 111c 600 1 0") for line in good], False),
        "PPS try off its cycle": ([line.replace(arm, "PPSR 7990.000 3") for line in good], False),
        "DIGEST_DROP loss uncounted": ([line.replace(drops, "DDROP 6 6") for line in good], False),
        "DIGEST_DROP pulse lost": ([line.replace(drops, "DDROP 5 4") for line in good], False),
        "DIGEST_DROP no losses": ([line.replace(drops, "DDROP 0 0").replace("CTR DIGEST_DROP 5", "CTR DIGEST_DROP 0")
                                   for line in good], False),
    }
    problems += run_faults(directory, faults)

    # the PPS pin across a core reset: only a rise out of reset is an edge,
    # tod_aligned clears with the reset and PPS_NEXT returns to zero at a
    # power-up reset
    path = os.path.join(directory, "pps.case")
    with open(path, "w") as handle:
        handle.write(CASE)
    atw_case.Case(path).write(directory)
    base = [line for line in make_capture(case, directory) if not line.startswith("END")]
    pin = ["RSTX 0.000 core 1", "RSTX 100.000 core 0", "PPSW 200.000 0 3b9aca00",
           "PPS 1000.000", "PPSE 1025.000", "RSTX 2000.000 core 1", "RSTX 2640.000 core 0",
           "REGREQ 3000.000 0044", "REG 3300.000 R 0044 00000000 0",
           "REGREQ 3400.000 0058", "REG 3700.000 R 0058 77359400 0",
           "REGREQ 3805.000 0050", "REG 4100.000 R 0050 3b9ad4ff 0",
           "REGREQ 4200.000 0054", "REG 4500.000 R 0054 00000000 0", "PPSL 5000.000"]

    def pins(old, new):
        return base + [new if line == old else line for line in pin] + ["END 9000.000 0"]

    after_por = ["RSTX 6000.000 por 1", "RSTX 6000.000 core 1", "RSTX 7000.000 por 0", "RSTX 7000.000 core 0",
                 "REGREQ 7500.000 0058", "REG 7800.000 R 0058 00000000 0"]
    faults = {
        "pps level good": (base + pin + ["END 9000.000 0"], True),
        "pps edge at reset release": (pins("PPSL 5000.000", "PPSE 2670.000"), False),
        "pps rise without edge": (pins("PPSE 1025.000", "NOTE 1025.000 none"), False),
        "pps aligned after reset": (pins("REG 3300.000 R 0044 00000000 0", "REG 3300.000 R 0044 00000004 0"),
                                    False),
        "pps TOD_HI wrong": (pins("REG 4500.000 R 0054 00000000 0", "REG 4500.000 R 0054 00000001 0"), False),
        "pps next after power-up": (base + pin + after_por + ["END 9000.000 0"], True),
        "pps next kept at power-up": (base + pin + after_por[:-1] + ["REG 7800.000 R 0058 77359400 0",
                                                                    "END 9000.000 0"], False),
    }
    problems += run_faults(directory, faults)

    # frames with a pushed record on their lead
    path = os.path.join(directory, "lead.case")
    with open(path, "w") as handle:
        handle.write(CASE.replace("end\n", "option pushed_on_lead 1\nend\n"))
    atw_case.Case(path).write(directory)
    base = [line for line in make_capture(case, directory) if not line.startswith("END")]

    def led(start):
        lines = []
        for line in base:
            lines.append(line)
            words = line.split()
            if words[0] == "TXF":
                lines.append("EGS %s %.3f 60 %d 7 9" % (words[1], float(words[2]) - 600.0, start))
        return lines + ["END 9000.000 0"]

    faults = {
        "pushed on lead": (led(71), True),
        "pushed started late": (led(72), False),
        "pushed starts not logged": (base + ["END 9000.000 0"], False),
    }
    problems += run_faults(directory, faults)

    # class shares at one port against the quanta
    path = os.path.join(directory, "shares.case")
    for count, expected in ((80, True), (30, False)):
        with open(path, "w") as handle:
            handle.write(share_case_text(count))
        share_case = atw_case.Case(path)
        share_case.write(directory)
        if not expected:
            faults = {"shares window short": (share_capture(share_case, directory, SHARE_QUANTA), False)}
        else:
            faults = {
                "shares follow quanta": (share_capture(share_case, directory, SHARE_QUANTA), True),
                "shares equal": (share_capture(share_case, directory, None), False),
                "shares of one quantum": (share_capture(share_case, directory, (2048, 2048, 2048)), False),
            }
        problems += run_faults(directory, faults)

    # class 3 ahead of the frames granted after it was queued
    path = os.path.join(directory, "class3.case")
    with open(path, "w") as handle:
        handle.write(CLASS3_CASE)
    class3_case = atw_case.Case(path)
    class3_case.write(directory)
    faults = {
        "class 3 served next": (class3_capture(class3_case, directory, (0, 3, 1, 2)), True),
        "class 3 head filling": (class3_capture(class3_case, directory, (0, 1, 3, 2),
                                                written=(100, 200, 300, 986)), True),
        "class 3 head in place": (class3_capture(class3_case, directory, (0, 1, 3, 2),
                                                 written=(100, 200, 300, 985)), False),
        "class 3 behind others": (class3_capture(class3_case, directory, (0, 1, 2, 3)), False),
        "class 3 never waited": (class3_capture(class3_case, directory, (3, 0, 1, 2),
                                                written=(100, 200, 300, 50), decided=(60, 1000, 2000, 3000)),
                                 False),
        "class 3 pins reordered": (class3_capture(class3_case, directory, (0, 1, 3, 2),
                                                  decisions=(0, 3, 1, 2)), False),
        "class queue log missing": (class3_capture(class3_case, directory, (0, 3, 1, 2), logged=False), False),
    }
    problems += run_faults(directory, faults)
    print("CHECKER SELFTEST %s" % ("PASS" if problems == 0 else "FAIL"))
    sys.exit(1 if problems else 0)


def run_faults(directory, faults):
    problems = 0
    for name, (lines, expected) in faults.items():
        passed, failures = verdict(directory, lines)
        ok = passed == expected
        problems += 0 if ok else 1
        print("%-4s %-22s checker %s%s" % ("ok" if ok else "BAD", name,
                                           "passes" if passed else "fails",
                                           "" if passed else ": " + failures[0][:60]))
    return problems


if __name__ == "__main__":
    main()
