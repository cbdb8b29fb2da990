import sys

# COMPARED OUTPUTS AT ZERO IN THE LAST STEP
codes = {}
scope = []
values = {}
for line in open(sys.argv[1]):
    words = line.split()
    if not words:
        continue
    if words[0] == "$scope":
        scope.append(words[2])
    elif words[0] == "$upscope":
        scope.pop()
    elif words[0] == "$var" and "u_miter" in scope:
        name = ".".join(scope[scope.index("u_miter") + 1:] + [words[4]])
        if name.startswith("cmp_"):
            codes[words[3]] = name[4:].replace("<", "[").replace(">", "]")
        elif name == "gold_site":
            codes[words[3]] = "site"
    elif words[0][0] == "b" and len(words) == 2 and words[1] in codes:
        values[words[1]] = words[0][1:]
    elif words[0][0] in "01" and words[0][1:] in codes:
        values[words[0][1:]] = words[0][0]

print(" ".join(sorted(codes[code] for code, value in values.items() if value == "0")) or "none")
