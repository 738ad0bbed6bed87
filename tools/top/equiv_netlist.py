"""usage: equiv_netlist.py SYNTH.v LAYOUT.v OUT.v

Copies the layout's netlist for the equivalence job: the scan outputs become a wire, and each engine's scan inputs
are joined again as the RTL joins them, since the layout stitches the top's own segments into the chains there."""
import re
import sys

INSTANCE = re.compile(r"\bme_engine\s+(\\?\S+)\s*\((.*?)\);", re.S)
SCAN_IN = re.compile(r"\.scan_in\(\s*\{.*?\}\s*\)", re.S)


def engine_scan_inputs(text):
    found = {}
    for match in INSTANCE.finditer(text):
        pins = SCAN_IN.search(match.group(2))
        if not pins:
            sys.exit("equiv_netlist: %s has no scan_in connection" % match.group(1))
        found[match.group(1)] = pins.group(0)
    return found


def main():
    synth_file, layout_file, out_file = sys.argv[1:4]
    rtl_links = engine_scan_inputs(open(synth_file).read())
    text = open(layout_file).read()

    def relink(match):
        name = match.group(1)
        if name not in rtl_links:
            sys.exit("equiv_netlist: %s is not in the synthesized netlist" % name)
        body = SCAN_IN.sub(lambda pins: rtl_links[name], match.group(2), count=1)
        return "me_engine %s (%s);" % (name, body)

    declared = set(re.findall(r"\b(?:wire|input|output)\s+(?:\[\d+:\d+\]\s*)?(\\?[^\s;]+)\s*;", text))
    for name, pins in rtl_links.items():
        for net in re.findall(r"(\\?[A-Za-z_][\w$]*)(?:\[\d+\])?", pins[len(".scan_in("):]):
            if net not in declared:
                sys.exit("equiv_netlist: %s of %s is no net of the layout" % (net, name))
    text, count = INSTANCE.subn(relink, text)
    if count != len(rtl_links):
        sys.exit("equiv_netlist: %d engines in the layout, %d in the synthesized netlist" % (count, len(rtl_links)))

    header = re.search(r"\bmodule\s+me_top\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit("equiv_netlist: no scan_out port")
    ports.remove("scan_out")
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
    if count != 1:
        sys.exit("equiv_netlist: no scan_out declaration")
    open(out_file, "w").write(text)
    print("equiv_netlist: %d engines joined as in the RTL, scan_out taken off the ports" % len(rtl_links))


if __name__ == "__main__":
    main()
