"""Random link tables for the placement measurement."""

import random

from . import hardware
from .tables import Link, Table, format_streams

FAMILIES = ("full", "uniform", "per-stream")


def table_seed(family, lanes, live, index):
    return f"{family}/{lanes}/{format_streams(live)}/{index}"


def random_table(family, lanes, live, index):
    rng = random.Random(table_seed(family, lanes, live, index))
    if family == "per-stream":
        return _per_stream(rng, live)
    slots = hardware.CYCLES * lanes
    target = slots if family == "full" else rng.randint(1, slots)
    pairs = [(source, receiver) for source in sorted(live)
             for receiver in range(hardware.RECEIVERS)]
    rng.shuffle(pairs)
    links = []
    total = 0
    for source, receiver in pairs:
        if total >= target or len(links) == hardware.MAX_LINKS:
            break
        taps = min(rng.randint(1, hardware.MAX_TAPS), target - total)
        delays = tuple(rng.randint(0, hardware.MAX_DELAY) for _ in range(taps))
        links.append(Link(len(links), source, receiver, delays))
        total += taps
    return Table(1, links)


def _per_stream(rng, live):
    links = []
    heard = [0] * hardware.RECEIVERS
    for source in sorted(live):
        receiver = rng.choice([k for k in range(hardware.RECEIVERS) if heard[k] < 2])
        heard[receiver] += 1
        delays = tuple(rng.randint(0, hardware.MAX_DELAY) for _ in range(hardware.MAX_TAPS))
        links.append(Link(len(links), source, receiver, delays))
    return Table(1, links)


def edited_table(table, family, lanes, live, index, edit="mix"):
    """The next table of a load. The mix drops one link, shifts the delays of
    one by a sample, sends one to another receiver and adds one in the room
    left. A source edit gives one of the shortest links another live source."""
    rng = random.Random(f"edit/{edit}/" + table_seed(family, lanes, live, index))
    links = list(table.links)
    if edit == "source":
        reads = {}
        for link in links:
            reads[link.source] = reads.get(link.source, 0) + len(link.delays)
        heard = {(link.source, link.receiver) for link in links}
        shortest = min((len(link.delays) for link in links), default=0)
        for position in rng.sample(range(len(links)), len(links)):
            link = links[position]
            if len(link.delays) != shortest:
                continue
            # Stay within the 33 reads that one unit gives
            sources = [source for source in sorted(live) if source != link.source
                       and (source, link.receiver) not in heard
                       and reads.get(source, 0) + shortest <= 33]
            if sources:
                links[position] = Link(link.ident, rng.choice(sources), link.receiver, link.delays)
                break
        return Table((table.generation + 1) % 256, links)

    picks = rng.sample(range(len(links)), min(3, len(links)))
    if len(picks) == 3:
        dropped, shifted, moved = picks
        link = links[shifted]
        links[shifted] = Link(link.ident, link.source, link.receiver,
                              tuple((delay + 1) % (hardware.MAX_DELAY + 1) for delay in link.delays))
        link = links[moved]
        heard = {(other.source, other.receiver) for other in links}
        receivers = [k for k in range(hardware.RECEIVERS) if (link.source, k) not in heard]
        if receivers:
            links[moved] = Link(link.ident, link.source, rng.choice(receivers), link.delays)
        del links[dropped]

    heard = {(link.source, link.receiver) for link in links}
    room = hardware.CYCLES * lanes - sum(len(link.delays) for link in links)
    unused = [(source, k) for source in sorted(live) for k in range(hardware.RECEIVERS)
              if (source, k) not in heard]
    if room > 0 and unused and len(links) < hardware.MAX_LINKS:
        source, receiver = rng.choice(unused)
        ident = max((link.ident for link in links), default=-1) + 1
        taps = min(rng.randint(1, hardware.MAX_TAPS), room)
        links.append(Link(ident, source, receiver,
                          tuple(rng.randint(0, hardware.MAX_DELAY) for _ in range(taps))))
    return Table((table.generation + 1) % 256, links)
