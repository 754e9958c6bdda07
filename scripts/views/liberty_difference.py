import argparse
import re
import sys

TIME_GROUPS = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def numbers(values):
    result = []
    for value in values:
        for part in value.strip('"').replace(",", " ").split():
            try:
                result.append(float(part))
            except ValueError:
                return None
    return result


# ENTRIES
# Each attribute is keyed by the chain of groups above it. Groups of one kind
# with one name (the timing groups of a pin) are numbered in file order.
def entries(path):
    words = tokens(open(path).read())
    found = {}
    stack = []
    seen = [{}]
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            stack.pop()
            seen.pop()
            index += 1
            continue
        if index + 1 < len(words) and words[index + 1] == ":":
            end = words.index(";", index)
            found["/".join(stack + [word])] = words[index + 2:end]
            index = end + 1
            continue
        if index + 1 < len(words) and words[index + 1] == "(":
            end = words.index(")", index)
            arguments = [part for part in words[index + 2:end] if part != ","]
            name = word + "(" + ",".join(part.strip('"') for part in arguments) + ")"
            if end + 1 < len(words) and words[end + 1] == "{":
                count = seen[-1].get(name, 0)
                seen[-1][name] = count + 1
                stack.append(name if count == 0 else f"{name}#{count}")
                seen.append({})
                index = end + 2
                continue
            found["/".join(stack + [word])] = arguments
            index = end + 1
            if index < len(words) and words[index] == ";":
                index += 1
            continue
        raise SystemExit(f"{path}: cannot read the Liberty text at token {index} ({word!r})")
    return found


# COMPARISON
# An entry's allowance is 1% of the first file's figure, and for a time in ps
# at least 0.5 ps, as the rebuilt check of the sign-off command states it.
def compare(first_path, second_path, by_port=0):
    first = entries(first_path)
    second = entries(second_path)
    if set(first) != set(second):
        only = sorted(set(first) ^ set(second))
        print(f"{first_path} and {second_path}: {len(only)} entries stand in one file only, first {only[0]}")
        return None
    compared = 0
    differing = 0
    worst = (0.0, None, None, None)
    worst_time = (0.0, None)
    ports = {}
    for key in sorted(first):
        left = numbers(first[key])
        right = numbers(second[key])
        if left is None or right is None:
            if first[key] != second[key]:
                print(f"text differs: {key}: {first[key]} against {second[key]}")
                differing += 1
            continue
        if len(left) != len(right):
            print(f"length differs: {key}")
            return None
        is_time = any(group.split("(")[0] in TIME_GROUPS for group in key.split("/"))
        for position, (a, b) in enumerate(zip(left, right)):
            compared += 1
            difference = abs(a - b)
            if difference == 0:
                continue
            differing += 1
            allowance = 0.01 * abs(a)
            if is_time:
                allowance = max(allowance, 0.5)
                if difference > worst_time[0]:
                    worst_time = (difference, f"{key}[{position}] ({a} against {b})")
            share = difference / allowance if allowance else float("inf")
            if share > worst[0]:
                worst = (share, f"{key}[{position}]", a, b)
            group = port_group(key, is_time)
            largest, over, count, example = ports.get(group, (0.0, 0, 0, None))
            if share > largest:
                largest, example = share, (a, b)
            ports[group] = (largest, over + (share > 1), count + 1, example)
    print(f"{first_path} against {second_path}: {compared} figures compared, {differing} differ")
    if worst[1] is None:
        print("  every figure is equal")
    else:
        print(f"  largest share of the allowance: {worst[0]:.3f} at {worst[1]} ({worst[2]} against {worst[3]})")
    if worst_time[1] is not None:
        print(f"  largest time difference: {worst_time[0]:.4f} ps at {worst_time[1]}")
    if by_port and ports:
        print(f"  by port and entry kind, the {by_port} largest shares (figures beyond the allowance of those that differ):")
        ranked = sorted(ports.items(), key=lambda item: -item[1][0])[:by_port]
        for (port, kind), (largest, over, count, example) in ranked:
            print(f"  {largest:8.3f}  {over:4d} of {count:4d}  {port:16s} {kind:34s} ({example[0]} against {example[1]})")
    return worst[0]


# PORT GROUPS
# A figure is counted under its pin, with the bit index of a bus taken away, and
# under the kind of entry: a capacitance, or a timing table by its group.
def port_group(key, is_time):
    parts = key.split("/")
    pins = [part for part in parts if part.startswith("pin(")]
    port = re.sub(r"\[\d+\]", "[]", pins[-1][4:-1]) if pins else "-"
    if is_time:
        return port, parts[-2].split("(")[0] + "/" + parts[-1]
    return port, parts[-1]


parser = argparse.ArgumentParser(description="Largest difference between two sets of Liberty views")
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--corners", default="ss,ff")
parser.add_argument("--by-port", type=int, default=0, metavar="N",
                    help="also list the N largest shares by port and entry kind")
arguments = parser.parse_args()

status = 0
for corner in arguments.corners.split(","):
    share = compare(f"{arguments.first}/dasyure_eq_{corner}.lib", f"{arguments.second}/dasyure_eq_{corner}.lib",
                    arguments.by_port)
    if share is None:
        status = 1
sys.exit(status)
