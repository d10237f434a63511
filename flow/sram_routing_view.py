"""Write the global router's view of an SRAM abstract (a build product, never committed).

The global router takes Metal5 room above every Metal4 shape of a macro, pins and obstructions
alike, although the abstract has no Metal5 shape (runs/channel_pass.rst). Over an SRAM column,
where the supply bars cover most of Metal4, that leaves the nets that cross the column a fraction
of the Metal5 tracks that detailed routing finds free. This view has the same outline, the same
signal pins and the same obstructions below Metal4, but no Metal4 shape: the supply pins keep
their names with a small Metal1 port inside the Metal1 obstruction, and the flow blocks Metal4
over each SRAM with a block obstruction instead, which the router does not carry up to Metal5.
The view's macro and its library take the suffix _GRT, and only the global-route step loads it.

usage: sram_routing_view.py KIT_LEF VIEW_LEF
"""
import re
import sys

SUFFIX = "_GRT"


def main(source, target):
    text = open(source).read()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        sys.exit("%s: expected one MACRO, found %d" % (source, len(macros)))
    name = macros[0]
    text = re.sub(r"\b%s\b" % re.escape(name), name + SUFFIX, text)

    supplies = []

    def pin(match):
        block = match.group(0)
        if not re.search(r"USE (POWER|GROUND)", block):
            return block
        first = re.search(r"RECT ([\d.]+) ([\d.]+) ", block)
        if not first:
            sys.exit("%s: supply pin %s has no rectangle" % (source, match.group(1)))
        x, y = float(first.group(1)), float(first.group(2))
        port = "    PORT\n      LAYER Metal1 ;\n        RECT %.3f %.3f %.3f %.3f ;\n    END\n" % (x, y, x + 0.2, y + 0.2)
        block, count = re.subn(r"    PORT\n.*    END\n", port, block, count=1, flags=re.S)
        if count != 1:
            sys.exit("%s: supply pin %s has no port" % (source, match.group(1)))
        supplies.append(match.group(1))
        return block

    text = re.sub(r"  PIN (\S+)\n.*?  END \1\n", pin, text, flags=re.S)
    text, removed = re.subn(r"    LAYER Metal4( SPACING [\d.]+)? ;\n(      RECT[^\n]*\n)+", "", text)
    if not supplies:
        sys.exit("%s: no supply pins found" % source)
    if re.search(r"LAYER Metal4", text):
        sys.exit("%s: a Metal4 shape is left in the view" % source)
    if not re.search(r"LAYER Metal1 ;\n\s+RECT 0 0 ", text):
        sys.exit("%s: the view has no Metal1 obstruction over the whole macro" % source)
    open(target, "w").write(text)
    print("%s%s: %d supply pins moved to Metal1, %d Metal4 obstruction layers removed"
          % (name, SUFFIX, len(supplies), removed))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
