# Compares the total capacitance of each net in two SPEF files of one netlist,
# for the clock nets (names with clkbuf or clknet, and the clock ports) and for
# all nets: the sums, the median of each net's relative difference and the
# share of nets that differ by more than 1%. A net found in one file only, an
# unread header or a file without nets is an error (exit status 1).
#   python3 scripts/repeat/spef_difference.py FIRST.spef SECOND.spef
import statistics
import sys

CLOCK_PORTS = ("clk", "clk_reg")


def net_capacitances(path):
    names = {}
    capacitances = {}
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    raise SystemExit(f"{path}: cannot read {line.strip()!r}")
                capacitances[names.get(fields[1], fields[1])] = float(fields[2])
                section = None
                continue
            if section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                else:
                    section = None
    if not capacitances:
        raise SystemExit(f"{path}: no nets read")
    return capacitances


def is_clock(name):
    return "clkbuf" in name or "clknet" in name or name in CLOCK_PORTS


def summary(label, first, second, nets):
    relative = [abs(second[net] - first[net]) / first[net] for net in nets if first[net] > 0]
    print(f"{label}: {len(nets)} nets, total {sum(first[n] for n in nets):.4f} against "
          f"{sum(second[n] for n in nets):.4f}; each net's difference: median {100 * statistics.median(relative):.2f}%, "
          f"largest {100 * max(relative):.2f}%, {100 * sum(r > 0.01 for r in relative) / len(relative):.1f}% of nets "
          f"beyond 1%")


if len(sys.argv) != 3:
    sys.exit("usage: spef_difference.py FIRST.spef SECOND.spef")
first = net_capacitances(sys.argv[1])
second = net_capacitances(sys.argv[2])
if set(first) != set(second):
    only = sorted(set(first) ^ set(second))
    print(f"{len(only)} nets stand in one file only, first {only[0]}")
    sys.exit(1)
summary("clock nets", first, second, [net for net in first if is_clock(net)])
summary("all nets", first, second, list(first))
