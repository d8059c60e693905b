#!/usr/bin/env python3
# =============================================================================
#  planted.py   Planted faults that the buffer tests must catch
# =============================================================================
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "buf", "planted")
COMMON = os.path.join(ROOT, "rtl", "common")

# file, original text, replacement, test that must fail
FAULTS = [
    ("atw_buf_port.v", "frame_shared ? OP_DEC : OP_FREE", "OP_DEC", "rate"),
    ("atw_buffer.v", "b_shared ? b_copies : 4'd0};", "b_shared ? b_copies + 4'd1 : 4'd0};", "flood"),
    ("atw_buffer.v", "byte_parity ^ {15'd0, inject_pending}", "byte_parity", "parity"),
    ("atw_buf_arbiter.v", "grant = req_q & slot;", "grant = req_q & slot & ~{req_q[0], 7'd0};", "rate"),
    ("atw_buffer.v", "(e_epoch == epoch) && live", "live", "reset_pkt"),
    ("atw_buf_port.v", "fits[c3] ? deficit_served[c3] :", "fits[c3] ? deficit[c3] :", "sched"),
    ("atw_buf_port.v", "{10'd0, quantum_nonzero[c4]} << scale;", "{10'd0, quantum_nonzero[c4]};", "quanta"),
    ("atw_buf_port.v", "(quantum0 == 12'd0) ? 12'd1 : quantum0;", "quantum0;", "quanta"),
    ("atw_buf_port.v", "deficit_high[c6]   = deficit[c6][22:12] != 11'd0;", "deficit_high[c6]   = 1'b0;", "quanta"),
    ("atw_buf_port.v", "rr_hot[(c5 + 1) % 3] && !head_ready[(c5 + 1) % 3] && !head_ready[(c5 + 2) % 3]);",
     "1'b0);", "sched_bounds"),
    ("atw_buffer.v", "in_stamp <= ing_stamp;", "in_stamp <= ing_stamp + 32'd1;", "rate"),
    ("atw_buffer.v", "frame_seq <= frame_seq + 10'd1;", "frame_seq <= frame_seq + {9'd0, live};", "reset_core"),
    ("atw_buffer.v", "lost_waiting <= lost_sync[11:2];", "lost_waiting <= 10'd0;", "reset_core"),
]


def main():
    survivors = 0
    for index, (name, old, new, test) in enumerate(FAULTS):
        work = os.path.join(BUILD, str(index))
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl", "buf"), work)
        path = os.path.join(work, name)
        with open(path) as handle:
            text = handle.read()
        if text.count(old) != 1:
            print("fault %d: text not found once in %s" % (index, name))
            survivors += 1
            continue
        with open(path, "w") as handle:
            handle.write(text.replace(old, new))

        sources = [os.path.join(COMMON, f) for f in
                   ("atw_ram_sdp.v", "atw_reset_sync.v", "atw_sync_bits.v", "atw_async_fifo.v",
                    "atw_fifo_hold.v")]
        sources += [os.path.join(work, f) for f in sorted(os.listdir(work)) if f.endswith(".v")]
        image = os.path.join(work, "tb.vvp")
        subprocess.run(["iverilog", "-g2012", "-I" + COMMON, "-o", image, "-s", "tb_atw_buffer",
                        os.path.join(HERE, "tb_atw_buffer.sv")] + sources, check=True)
        run = subprocess.run(["vvp", "-n", image, "+test=" + test],
                             capture_output=True, text=True, timeout=1800)
        caught = ("PASS " + test) not in run.stdout
        print("fault %d %-16s %-10s %s" % (index, name, test, "caught" if caught else "MISSED"))
        survivors += 0 if caught else 1
    sys.exit(1 if survivors else 0)


main()
