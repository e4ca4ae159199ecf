"""Give every flip-flop output of a written netlist a 50 ps delay.

The kit's cell models have no delays, so after the clock tree a flop and the flop
that feeds it change on the same edge, in the same time step, and which of the two
events comes first is the simulator's choice. With each flop's output delayed by
50 ps, every flop samples before any flop output moves, as in the routed design,
where clock-to-output exceeds the skew between neighbours that hold repair leaves.
Without the delay the nine chains also passed on a database with a clock tree, so
the delay removes a dependence on event order rather than a failure seen.

Usage: flop_delay.py IN.v OUT.v
"""
import re
import sys

FLOP = re.compile(r"^\s*((?:SDFH|SDFL|DFFH|DFFL)\w*)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);", re.S | re.M)
OUTPUT = re.compile(r"\.(QN|Q)\s*\(\s*(\\\S+\s|[\w$]+(?:\s*\[\d+\])?)\s*\)")


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    wires = []
    assigns = []

    def delay_outputs(match):
        ports = match.group(3)

        def rename(pin):
            net = pin.group(2)
            delayed = "\\" + net.strip().lstrip("\\").replace(" ", "") + "__flop_q "
            wires.append("  wire %s;\n" % delayed)
            assigns.append("  assign #0.05 %s = %s;\n" % (net.strip() + (" " if net.startswith("\\") else ""), delayed))
            return ".%s(%s)" % (pin.group(1), delayed)

        return match.group(0).replace(ports, OUTPUT.sub(rename, ports))

    text, flops = FLOP.subn(delay_outputs, text)
    if flops == 0 or not assigns:
        sys.exit("flop_delay: no flip-flop output found in %s" % source)
    modules = text.count("endmodule")
    if modules != 1:
        sys.exit("flop_delay: %s holds %d modules, one expected" % (source, modules))
    # The new wires are declared after the port list, ahead of any use.
    header = text.index(");", text.index("module ")) + 2
    text = text[:header] + "\n" + "".join(wires) + text[header:]
    text = text.replace("endmodule", "".join(assigns) + "endmodule")
    with open(target, "w") as out:
        out.write("`timescale 1ns/1ps\n" + text)
    print("flop_delay: %d flops, %d outputs delayed by 50 ps" % (flops, len(assigns)))


if __name__ == "__main__":
    main()
