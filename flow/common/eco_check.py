# ============================================================================
# eco_check.py : router rule check of a spliced ECO DEF
# ============================================================================
#
# openroad -python -exit eco_check.py
#   env: ECO_STEM (STEM_lefs.txt, technology LEF first), ECO_CHECK_DEF (the
#        spliced DEF), ECO_CHECK_REPORT (the violations, in the router's
#        report format), ECO_CHECK_STRIPS (default 8), FLOW_THREADS
#
# Every net is read as a routed net here, as sign-off reads the database,
# so a violation between an ECO-routed net and a held one is seen: the
# scratch route, in which the held nets are special, misses corner spacing
# and end-of-line rules against them. The die is checked in vertical strips,
# since one check of the whole partition stopped at 41 GB (out of memory).

import os
import sys
import time

import odb
from openroad import Design, Tech

env = os.environ
stem = env["ECO_STEM"]
report = env["ECO_CHECK_REPORT"]
strips = int(env.get("ECO_CHECK_STRIPS", "8"))
started = time.time()

tech = Tech()
with open(f"{stem}_lefs.txt") as f:
    for lef in f.read().split():
        tech.readLef(lef)
design = Design(tech)
design.readDef(env["ECO_CHECK_DEF"])
block = design.getBlock()
if block.getGCellGrid() is None:
    sys.exit(f"eco_check: {env['ECO_CHECK_DEF']} has no gcell grid")


def tcl(command):
    """A Tcl command in the session; its error ends the script."""
    design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_message]")
    if design.evalTclString("set ::eco_status") != "0":
        sys.exit(f"eco_check: {command}: {design.evalTclString('set ::eco_message')}")


tcl(f"set_thread_count {int(env.get('FLOW_THREADS', '8'))}")
die = block.getDieArea()
count = 0
with open(report, "w") as out:
    for strip in range(strips):
        x0 = die.xMin() + strip * die.dx() // strips
        x1 = die.xMin() + (strip + 1) * die.dx() // strips
        part = f"{report}.strip{strip}"
        tcl(f"drt::check_drc -box {{{x0} {die.yMin()} {x1} {die.yMax()}}} "
            f"-output_file {part} -marker_name eco_check_{strip}")
        if not os.path.exists(part):
            sys.exit(f"eco_check: strip {strip} wrote no report")
        with open(part) as f:
            text = f.read()
        out.write(text)
        os.remove(part)
        found = text.count("violation type")
        count += found
        print(f"eco_check: strip {strip} of {strips}: {found} violations, "
              f"{time.time() - started:.0f} s", flush=True)
print(f"eco_check: {count} violations in {report}, {time.time() - started:.0f} s")
