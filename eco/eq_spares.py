"""Take the unused spare flops out of a netlist for a functional comparison.

A spare flop whose D input is still on a spare tie net holds no function: it
is only a link of its scan chain. The flop is removed and the chain's next
scan input takes the spare's own scan input, which is exact while scan_en is
held at 0, as the comparison holds it.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flop = re.compile(r"^ sg13g2_sdfrbpq_\d+ (spare_\w+) \((.*?)\);\n", re.S | re.M)
bypassed = {}
kept = 0


def take_out(match):
    global kept
    pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\s*\)", match.group(2)))
    if not re.fullmatch(r"spare_\d+_low_\d+", pins.get("D", "").strip()):
        kept += 1
        return match.group(0)
    scan_net = pins["SCD"].strip()
    # An escaped name ends at white space.
    bypassed[pins["Q"].strip()] = scan_net + " " if scan_net.startswith("\\") else scan_net
    return ""


text = flop.sub(take_out, text)
# The chain may pass a hold buffer or delay cell on its way to the next
# scan input, which then takes the spare's scan input in its place.
link = re.compile(r"^ (sg13g2_(?:buf|dlygate\w*)_\d+) \S+ \([^;]*?\.A\(")
for q_net, scan_net in bypassed.items():
    loads = list(re.finditer(r"\.(\w+)\(" + re.escape(q_net) + r"\s*\)", text))
    ok = len(loads) == 1 and (loads[0].group(1) == "SCD" or loads[0].group(1) == "A" and
                              link.match(text[text.rindex("\n ", 0, loads[0].start()) + 1:loads[0].end()]))
    if not ok:
        sys.exit(f"eq spares: {q_net} does not drive exactly one scan input or chain buffer: {[m.group(0) for m in loads]}")
    pin = loads[0].group(1)
    text = text[:loads[0].start()] + f".{pin}({scan_net})" + text[loads[0].end():]
    text = re.sub(r"^ wire " + re.escape(q_net) + r";\n", "", text, flags=re.M)
if not bypassed:
    sys.exit("eq spares: no unused spare flop found")
open(target, "w").write(text)
print(f"eq spares: {len(bypassed)} unused spare flops bypassed, {kept} used ones kept")
