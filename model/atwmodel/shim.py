# =============================================================================
#  shim.py   Hop record push and sink strip
# =============================================================================
from dataclasses import dataclass

from .frame import (RECORD_BYTES, SHIM_HEADER_BYTES, SHIM_VERSION, ShimHeader,
                    parse)

FLAG_SKIP_LIMIT = 0x1
FLAG_SKIP_SIZE = 0x2
MIN_FRAME_NO_FCS = 60
FCS_BYTES = 4

PUSHED = "pushed"
SKIP_LIMIT = "skip_limit"
SKIP_SIZE = "skip_size"
STRIPPED = "stripped"
UNCHANGED = "unchanged"
BAD_SHIM = "bad_shim"


@dataclass
class Rewrite:
    frame: bytes
    action: str
    record_offset: int = None


def push(frame, record, hop_limit, max_frame, parsed=None):
    """Transit port rewrite of frame bytes without FCS."""
    frame = bytes(frame)
    parsed = parsed or parse(frame)
    if parsed.shim_bad:
        return Rewrite(frame, BAD_SHIM)
    offset = parsed.shim_offset
    length = len(frame) + FCS_BYTES

    # existing stack
    if parsed.shim is not None:
        header = parsed.shim
        if header.hop_count >= header.hop_limit:
            flagged = ShimHeader(header.version, header.flags | FLAG_SKIP_LIMIT,
                                 header.hop_count, header.hop_limit)
            return Rewrite(_replace_header(frame, offset, flagged), SKIP_LIMIT)
        if length + RECORD_BYTES > max_frame:
            flagged = ShimHeader(header.version, header.flags | FLAG_SKIP_SIZE,
                                 header.hop_count, header.hop_limit)
            return Rewrite(_replace_header(frame, offset, flagged), SKIP_SIZE)
        grown = ShimHeader(header.version, header.flags,
                           header.hop_count + 1, header.hop_limit)
        body = frame[offset + SHIM_HEADER_BYTES:]
        out = frame[:offset] + grown.to_bytes() + record.to_bytes() + body
        return Rewrite(out, PUSHED, offset + SHIM_HEADER_BYTES)

    # new stack
    if hop_limit == 0:
        return Rewrite(frame, UNCHANGED)
    if length + SHIM_HEADER_BYTES + RECORD_BYTES > max_frame:
        return Rewrite(frame, SKIP_SIZE)
    header = ShimHeader(SHIM_VERSION, 0, 1, hop_limit)
    out = frame[:offset] + header.to_bytes() + record.to_bytes() + frame[offset:]
    return Rewrite(out, PUSHED, offset + SHIM_HEADER_BYTES)


def strip(frame, parsed=None):
    """Sink port rewrite of frame bytes without FCS."""
    frame = bytes(frame)
    parsed = parsed or parse(frame)
    if parsed.shim is None:
        return Rewrite(frame, UNCHANGED)
    if parsed.shim_bad:
        return Rewrite(frame, BAD_SHIM)
    start = parsed.shim_offset
    end = start + SHIM_HEADER_BYTES + RECORD_BYTES * parsed.shim.hop_count
    out = frame[:start] + frame[end:]
    if len(out) < MIN_FRAME_NO_FCS:
        out += bytes(MIN_FRAME_NO_FCS - len(out))
    return Rewrite(out, STRIPPED)


def _replace_header(frame, offset, header):
    return frame[:offset] + header.to_bytes() + frame[offset + SHIM_HEADER_BYTES:]
