"""README of the hand-off folder: what each file is, where it came from and how the constraints were resolved."""

import argparse
import hashlib
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--gds-report", required=True)
parser.add_argument("sources", nargs="+", help="FILE=SOURCE, FILE relative to the folder")
args = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
corners = ["slow", "typical", "fast"]
levels = ["iocu_slice", "iocu_top"]
sources = dict(pair.split("=", 1) for pair in args.sources)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


missing = [name for name in sources if not os.path.isfile(os.path.join(args.folder, name))]
if missing:
    sys.exit(f"handoff-manifest: missing {', '.join(missing)}")
digests = {name: digest(os.path.join(args.folder, name)) for name in sources}

commit = subprocess.run(["git", "-C", root, "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
changed = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                         capture_output=True, text=True).stdout.strip()
build = os.path.dirname(os.path.abspath(args.folder))
if not os.path.isfile(args.gds_report):
    sys.exit(f"handoff-manifest: no GDS check report at {args.gds_report}")
with open(args.gds_report) as handle:
    gds_lines = [line.strip() for line in handle if line.startswith("handoff-gds:")]
if not gds_lines or any("FAIL" in line for line in gds_lines):
    sys.exit(f"handoff-manifest: {args.gds_report} holds no passing GDS check")


def header_notes(level, mode):
    """The reference pin lines that scripts/handoff_sdc.tcl put at the head of a written SDC."""
    notes = []
    with open(os.path.join(args.folder, level, f"{level}_{mode}.sdc")) as handle:
        for line in handle:
            if not line.startswith("#"):
                break
            match = re.match(r"#\s+(\S+) from (\S+): (.*), at most (\S+) ps off", line)
            if match:
                notes.append(match.groups())
    return notes


lines = []
add = lines.append
add("# Euphonia-IOCU hand-off")
add("")
add("This folder holds the hand-off views of iocu_top, the I/O coherency port, and of iocu_slice,")
add("the hardened partition that the top places eight times. It was written by `make handoff`")
add(f"from the build in {build}, at commit {commit or 'unknown'}"
    f"{' with uncommitted changes' if changed else ''}.")
add("Times are in ps and capacitances in fF, as in the kit's Liberty.")
add("")

add("## Files")
add("")
add("| file | written from | sha256 |")
add("| --- | --- | --- |")
for name in sorted(sources):
    source = sources[name] + (" through scripts/handoff_sdc.tcl" if name.endswith(".sdc") else "")
    add(f"| {name} | {source} | {digests[name][:16]} |")
add("")

add("## Layout")
add("")
add("iocu_top.gds is the top's GDS with the slice's own GDS merged in as the layout of its")
add("eight instances. Before it was copied, scripts/handoff_gds.py compared the slice's tree")
add("inside it with iocu_slice.gds, counting cells and shapes layer by layer. The kit has no")
add("layout for its SRAM models, so their cells are empty in both files and must be filled in")
add("at chip level:")
add("")
for line in gds_lines:
    add(f"    {line}")
add("")

add("## Slice views")
add("")
add("iocu_slice.lef is the abstract of the routed slice. Each iocu_slice_CORNER.lib is the")
add("slice's timing model at one corner, written by flow/lib/views.tcl in an OpenROAD session")
add("that loaded that corner alone, since with several corners loaded every model would take")
add("the slow corner's clock-to-output. The session reads constraints/iocu_slice_func.sdc with")
add("iocu_writing_views set, which leaves out the driving cell on clk_core, so no arc carries")
add("that driver's delay. The data inputs keep their BUFx4 driver. Each")
add("iocu_slice_CORNER_arrival.txt gives the mean clock arrival at the slice's registers, counted")
add("from its clk_core pin, which the top's clock tree aims at.")
add("")

add("## Netlists")
add("")
add("iocu_slice.v and iocu_top.v are the final netlists with the scan chains, as the sign-off")
add("run exported them from the routed databases. Cells without signal pins (taps) are left")
add("out. The top instantiates iocu_slice as u_slice0 to u_slice7, which the slice's Liberty")
add("or its own netlist and SPEF (read with -path) can stand for.")
add("")

add("## Parasitics")
add("")
add("Each SPEF is the one that the sign-off run timed that corner with, extracted from its")
add("export of the level's final database. The kit has one set of extraction rules")
add("(rcx_patterns.rules) and no RC corners, so the sign-off run extracts a level once and")
add("writes that one extraction for each corner. The slow and fast files therefore carry no")
add("wire spread of their own.")
add("")
add("| level | corner | written from | same as typical |")
add("| --- | --- | --- | --- |")
for level in levels:
    typical = digests.get(f"{level}/{level}_typical.spef")
    for corner in corners:
        name = f"{level}/{level}_{corner}.spef"
        same = "-" if corner == "typical" else ("yes" if digests[name] == typical else "no")
        add(f"| {level} | {corner} | {sources[name]} | {same} |")
add("")
add("Their divider is | wherever flat names hold a slash. OpenSTA reads them as they are, but")
add("OpenROAD finds the top's nets only with `sta::set_path_divider |` set while it reads.")
add("")

add("## Constraints")
add("")
add("The project's SDC files call at_mean_arrival, a helper of the sign-off tools, and read")
add("settings of the flow. scripts/handoff_sdc.tcl reads each file in OpenROAD on the sign-off")
add("database with this folder's SPEF at the three corners at once, and writes the resulting")
add("constraints with write_sdc, so that every list, loop and variable is expanded to plain")
add("commands on named ports and pins. The settings are resolved as sign-off reads them:")
add("")
add("| setting | value | effect in the written SDC |")
add("| --- | --- | --- |")
add("| clock_tree_built | 1 | every clock is propagated |")
add("| iocu_scan_free | unset | scan_en and scan_mode are held (0 in func, 1 in shift) |")
add("| iocu_writing_views | unset | every input, clk_core included, has the BUFx4 driving cell |")
add("")
add("at_mean_arrival gives `-clock CLOCK -reference_pin PIN` for the register whose clock pin is")
add("nearest the mean register arrival at every corner at once, so each port budget counts from")
add("that register's clock edge. With the three corners loaded together, one register serves")
add("all of them. The table gives each choice with its arrival and the mean at each corner.")
add("Sign-off times one corner a session and picks a register for each, which lies no further")
add("from that corner's mean than the offset shown.")
add("")
add("| file | clock | reference pin | arrival (mean) at each corner, ps | largest offset, ps |")
add("| --- | --- | --- | --- | --- |")
for level in levels:
    for mode in ["func", "shift"]:
        notes = header_notes(level, mode)
        if not notes:
            sys.exit(f"handoff-manifest: {level}_{mode}.sdc names no reference pin in its header")
        for clock, pin, arrivals, offset in notes:
            add(f"| {level}_{mode}.sdc | {clock} | {pin} | {arrivals} | {offset} |")
add("")
add("The top's SDC budgets its own ports, and the slice's SDC holds the port budgets that the")
add("top was built against, counted from the slice's own mean register arrival.")
add("")
add("Note that the kit's clock gates carry the condition `ENA + !ENA * SE` on their falling")
add("CLK arc, which OpenSTA also applies to the default arc. In shift mode SE is held at 1, so")
add("no register behind a gate is clocked unless that condition is removed from the")
add("sequential Liberty files, as the project's flat timing and the SDC generator do.")
add("")

add("## Check")
add("")
add("`make handoff` ends with scripts/handoff_check.tcl, which reads each level in plain")
add("OpenSTA at each corner and in each mode, from this folder and the kit's Liberty alone.")
add("It fails on a missing file, a netlist that does not link or has no scan, a SPEF or SDC")
add("warning or error, an SDC line that is not plain SDC, and any loaded net without parasitics.")
add("Its verdict for each session is kept in check.txt.")

with open(os.path.join(args.folder, "README.md"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"handoff-manifest: wrote {os.path.join(args.folder, 'README.md')} for {len(sources)} files")
