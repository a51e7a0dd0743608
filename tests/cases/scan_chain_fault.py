#!/usr/bin/env python3
# Scan flush fault cases: a netlist with a broken chain
#
# swap   exchanges the scan inputs of two scan flops, which splits chain 0 into a
#        shorter chain and a loop
# cut    ties the scan input of one scan flop to 0
# alias  drives scan_out[1] from the net of scan_out[0], as the stitching once did

import re
import sys

mode, source, target = sys.argv[1:4]
text = open(source).read()

# Scan flops with a connected scan input, in file order
flops = [match for match in re.finditer(r"SDFHx\w+ +(\\\S+ |\S+) +\((.*?)\);", text, re.S)
         if re.search(r"\.SI\(", match.group(2))]
if len(flops) < 2:
    sys.exit("fault: fewer than two stitched scan flops")


def si_span(match):
    inner = re.search(r"\.SI\(([^()]*)\)", match.group(0))
    start = match.start() + inner.start(1)
    return start, match.start() + inner.end(1), inner.group(1)


if mode == "swap":
    first, second = flops[len(flops) // 4], flops[3 * len(flops) // 4]
    (a_start, a_end, a_net), (b_start, b_end, b_net) = si_span(first), si_span(second)
    text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
    print(f"fault: scan inputs of {first.group(1).strip()} and {second.group(1).strip()} swapped")
elif mode == "cut":
    victim = flops[len(flops) // 2]
    start, end, net = si_span(victim)
    text = text[:start] + "1'b0" + text[end:]
    print(f"fault: scan input of {victim.group(1).strip()} tied to 0")
elif mode == "alias":
    text, count = re.subn(r"assign scan_out\[1\] = [^;]+;", "assign scan_out[1] = scan_out[0];", text)
    if count != 1:
        sys.exit("fault: no assign of scan_out[1] to replace")
    print("fault: scan_out[1] driven from scan_out[0]")
else:
    sys.exit(f"fault: unknown mode {mode}")

open(target, "w").write(text)
