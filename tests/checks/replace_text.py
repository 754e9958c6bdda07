import sys

source, target, old, new = sys.argv[1:5]
with open(source) as file:
    text = file.read()
if text.count(old) != 1:
    raise SystemExit(f"{source} holds {text.count(old)} copies of {old!r}, not one")
with open(target, "w") as file:
    file.write(text.replace(old, new))
print(f"{target}: {old!r} replaced by {new!r}")
