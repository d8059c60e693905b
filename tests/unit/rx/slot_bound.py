#!/usr/bin/env python3
# =============================================================================
#  slot_bound.py   Unfetched frames one receive port can hold
# =============================================================================
"""Usage: slot_bound.py [--limit 31] [--slots 32]

Prints the bound on committed frames of one port not yet fetched, at line
rate, from the inequality of the Receive Path chapter, section 5.1, with
every other port capped at S + 1 frames after t0, and the worst concrete
round-robin pattern that the search finds. Exits non-zero when the bound
reaches the refusal limit."""
import argparse
import math
import sys

# all times in core cycles of 10 ns
SPACING_64 = 67.2          # commit spacing of 64-byte frames at line rate
LONGEST = 129              # bus cycles of a 2,048-byte frame
OWN_COST = 5               # bus cycles of a 64-byte frame
RATE = 12.8                # spacing over cost, T(L) / c(L) for long frames
SLACK = 0.44               # c(L) - T(L) / 12.8 at most, at L = 69
OTHERS = 7
QUEUE = 2
CHOICE_MIN = 10            # commit to choice while the bus is idle
CHOICE_MAX = 14            # commit to the arbiter's flag
RETURN = 10                # take to the MAC seeing the consumed count step


def cost(length):
    return 1 + math.ceil((length - 4) / 16)


def spacing(length):
    return 0.8 * (length + 20)


# -----------------------------------------------------------------------------
#  Inequality
# -----------------------------------------------------------------------------
def before_term():
    """Largest 7 x / 12.8 - x + W over the work before t0, and its x.

    W is the work of p's frames started before t0, its frame in progress
    at t0 included. When p's own frame opens the busy period it was chosen
    within CHOICE_MAX of its commit, which lies at least one 64-byte
    spacing before the commit of p's first waiting frame, so x is at least
    SPACING_64 - (CHOICE_MAX - CHOICE_MIN). Frames of other ports before t0
    add their slack, one per OWN_COST cycles of their work at most."""
    best = (-1e9, 0.0)
    x_min = SPACING_64 - (CHOICE_MAX - CHOICE_MIN)
    step = 0.1
    for index in range(int(3000 / step) + 1):
        x = index * step
        # p's frame in progress at t0, other frames ahead of it
        if x >= x_min:
            span = x - x_min
            work = LONGEST + span / RATE + SLACK * span / SPACING_64
            value = OTHERS * x / RATE - x + work + SLACK * span / OWN_COST
            best = max(best, (value, x))
        # another port's frame in progress at t0
        work = min(x, LONGEST + x / RATE + SLACK * x / SPACING_64)
        value = OTHERS * x / RATE - x + work + SLACK * (x + LONGEST) / OWN_COST
        best = max(best, (value, x))
    return best


def inequality(services, term, capped):
    """Largest u, from t0 to the (S + 1)th take of p."""
    later = OTHERS * services
    u = (OWN_COST * services + OTHERS * LONGEST + SLACK * later + term) / (1 - OTHERS / RATE)
    if capped:
        u = min(u, LONGEST - 1 + OWN_COST * services + OTHERS * LONGEST * (services + 1))
    return u


def unfetched(u, services):
    """Frames committed from p's first waiting frame until the MAC sees the
    fetch after the (S + 1)th take, less the S taken and the two queued."""
    committed = math.floor((u + CHOICE_MAX + RETURN) / SPACING_64) + 1
    return committed - services - QUEUE


# -----------------------------------------------------------------------------
#  Pattern search
# -----------------------------------------------------------------------------
def longest_ready(budget):
    """Longest frame whose spacing fits in budget, 64 bytes at least."""
    if budget < spacing(64):
        return None
    return min(2048, int(budget / 0.8 - 20))


def pattern(services, lead, first):
    """Round robin after p's 2,048-byte frame, which opens the busy period.

    Every other port commits its first frame when the busy period opens and
    each later one just in time for its turn. lead is x, first the length
    of each port's first frame. Returns u and the lengths by round."""
    start = -lead
    now = start + LONGEST
    last_commit = [start] * OTHERS
    rounds = []
    for turn in range(services + 1):
        lengths = []
        for port in range(OTHERS):
            if turn == 0:
                length = first
            else:
                length = longest_ready(now - CHOICE_MIN - last_commit[port])
            if length is None:
                lengths.append(0)
                continue
            if turn > 0:
                last_commit[port] += spacing(length)
            lengths.append(length)
            now += cost(length)
        rounds.append(lengths)
        if turn < services:
            now += OWN_COST
    return now, rounds


def search(services_max):
    best = None
    x_min = SPACING_64 - (CHOICE_MAX - CHOICE_MIN)
    for services in range(services_max + 1):
        for lead in range(math.ceil(x_min), math.ceil(x_min) + 400, 4):
            for first in range(64, 2049, 8):
                u, rounds = pattern(services, lead, first)
                held = unfetched(u, services)
                if best is None or held > best[0]:
                    best = (held, services, lead, first, u, rounds)
    return best


# -----------------------------------------------------------------------------
#  Report
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=int, default=31)
    parser.add_argument("--slots", type=int, default=32)
    parser.add_argument("--services", type=int, default=12)
    args = parser.parse_args()

    term, x = before_term()
    print("before t0: 7 x / 12.8 - x + W at most %.1f cycles, at x = %.1f" % (term, x))
    print("%3s  %12s  %9s  %12s  %9s" % ("S", "u uncapped", "frames", "u capped", "frames"))
    worst = (0, 0, 0.0)
    worst_uncapped = 0
    for services in range(args.services + 1):
        loose = inequality(services, term, False)
        tight = inequality(services, term, True)
        print("%3d  %12.1f  %9d  %12.1f  %9d" % (services, loose, unfetched(loose, services),
                                                 tight, unfetched(tight, services)))
        worst_uncapped = max(worst_uncapped, unfetched(loose, services))
        if unfetched(tight, services) > worst[0]:
            worst = (unfetched(tight, services), services, tight)

    held, services, lead, first, u, rounds = search(args.services)
    print("worst pattern found: %d unfetched at S = %d, x = %d, first frames %d bytes, u = %.1f"
          % (held, services, lead, first, u))
    for turn, lengths in enumerate(rounds):
        print("  round %d: %s" % (turn + 1, " ".join(str(length) for length in lengths)))

    bound = worst[0]
    print("bound without the cap: %d unfetched" % worst_uncapped)
    print("bound with the cap: %d unfetched at S = %d (u = %.1f)" % (bound, worst[1], worst[2]))
    print("margin: %d below the refusal limit of %d, and %d of %d slots in use with the "
          "frame being received" % (args.limit - bound, args.limit, bound + 1, args.slots))
    return 0 if bound < args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
