# Clos router for the three switch stages

import random

from umeara_model import LANES, NET_BITS, PORTS, pack_switch_selects, unpack_switch_selects


class RoutingError(Exception):
    pass


def complete_sources(sources):
    """Fill unused lanes (None) with the unused net bits in order, so the map is a full permutation."""
    if len(sources) != LANES:
        raise RoutingError("a routing request names a source for each of the 256 lanes")
    used = [source for source in sources if source is not None]
    if len(set(used)) != len(used):
        raise RoutingError("a net bit is requested by two lanes; use replication for fan-out")
    if any(not 0 <= source < NET_BITS for source in used):
        raise RoutingError("net bit out of range")
    spare = iter(sorted(set(range(NET_BITS)) - set(used)))
    return [next(spare) if source is None else source for source in sources]


def perfect_matching(counts):
    """Kuhn matching of ingress to egress switches over edges with counts[i][k] > 0."""
    match_of_egress = [None] * PORTS

    def augment(ingress, seen):
        for egress in range(PORTS):
            if counts[ingress][egress] and not seen[egress]:
                seen[egress] = True
                owner = match_of_egress[egress]
                if owner is None or augment(owner, seen):
                    match_of_egress[egress] = ingress
                    return True
        return False

    for ingress in range(PORTS):
        if not augment(ingress, [False] * PORTS):
            raise RoutingError("no perfect matching; the demand graph is not regular")
    return {match_of_egress[egress]: egress for egress in range(PORTS)}


def route(sources):
    """Route lane l <- net bit sources[l] through the Clos network.

    The demand graph (ingress switch to egress switch, one edge per lane) is 16-regular, so it splits
    into 16 perfect matchings. Matching j is carried by middle switch j. Returns the selects of the
    three stages as lists of 256 four-bit values.
    """
    sources = complete_sources(sources)
    demands = [[[] for _ in range(PORTS)] for _ in range(PORTS)]
    counts = [[0] * PORTS for _ in range(PORTS)]
    for lane, source in enumerate(sources):
        demands[source // PORTS][lane // PORTS].append((source, lane))
        counts[source // PORTS][lane // PORTS] += 1

    ingress = [0] * LANES
    middle = [0] * LANES
    egress = [0] * LANES
    for middle_switch in range(PORTS):
        matching = perfect_matching(counts)
        for ingress_switch, egress_switch in matching.items():
            counts[ingress_switch][egress_switch] -= 1
            source, lane = demands[ingress_switch][egress_switch].pop()
            ingress[PORTS * ingress_switch + middle_switch] = source % PORTS
            middle[PORTS * middle_switch + egress_switch] = ingress_switch
            egress[lane] = middle_switch

    problems = check_route(sources, ingress, middle, egress)
    if problems:
        raise RoutingError("; ".join(problems))
    return ingress, middle, egress


def route_words(sources):
    """Route and pack: twelve macro words (I0..I3, M0..M3, E0..E3) for one schedule step."""
    words = []
    for selects in route(sources):
        words.extend(pack_switch_selects(selects))
    return words


def trace_lane(lane, ingress, middle, egress):
    """Follow lane back to its net bit; return (net bit, ingress link, middle link)."""
    egress_switch = lane // PORTS
    middle_switch = egress[lane]
    ingress_switch = middle[PORTS * middle_switch + egress_switch]
    port = ingress[PORTS * ingress_switch + middle_switch]
    return PORTS * ingress_switch + port, (ingress_switch, middle_switch), (middle_switch, egress_switch)


def check_route(sources, ingress, middle, egress):
    """Return a list of problems: lanes fed by the wrong net bit or links shared by two lanes."""
    problems = []
    for name, selects in (("ingress", ingress), ("middle", middle), ("egress", egress)):
        if len(selects) != LANES or any(not 0 <= select < PORTS for select in selects):
            problems.append(f"{name} selects are not 256 four-bit values")
    if problems:
        return problems

    ingress_links = {}
    middle_links = {}
    for lane in range(LANES):
        source, ingress_link, middle_link = trace_lane(lane, ingress, middle, egress)
        if sources[lane] is not None and source != sources[lane]:
            problems.append(f"lane {lane} receives net bit {source}, not {sources[lane]}")
        for links, link in ((ingress_links, ingress_link), (middle_links, middle_link)):
            if link in links:
                problems.append(f"lanes {links[link]} and {lane} share link {link}")
            links[link] = lane
    return problems


def check_route_words(sources, words):
    """check_route on the packed macro words of one step."""
    selects = [unpack_switch_selects(words[4 * stage:4 * stage + 4]) for stage in range(3)]
    return check_route(sources, *selects)


def random_permutation(rng):
    sources = list(range(NET_BITS))
    rng.shuffle(sources)
    return sources


if __name__ == "__main__":
    generator = random.Random(1)
    for trial in range(20):
        permutation = random_permutation(generator)
        words = route_words(permutation)
        assert not check_route_words(permutation, words)
        print(f"permutation {trial}: routed, check clean")
