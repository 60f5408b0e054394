# ===========================================================================
# head_timer_release.py  Held neighbours released for a second route round
# ===========================================================================
"""Releases the held nets that the first route round's violations name.

Where a held wire blocks a new cell's pin, the router cannot clear the
violation, so the named neighbour is routed again with the ECO's nets. A
net of the commit unit is never released, because its paths carry the top's
least setup margin.

Usage: openroad -python -exit head_timer_release.py -- RESULTS INPUT DRC_REPORT
writes INPUT_release.odb and INPUT_release_nets.txt, the ECO's nets and the
released ones.
"""
import os
import re
import sys

import odb

results, stem, report = sys.argv[sys.argv.index("--") + 1:]

with open(f"{results}/6_0_eco_nets.txt") as stream:
    eco = {line.strip() for line in stream if line.strip()}

# Neighbours released by an earlier round stay released
released_path = f"{results}/{stem}_released.txt"
earlier = set()
if os.path.exists(released_path):
    with open(released_path) as stream:
        earlier = {line.strip() for line in stream if line.strip()}

named = set()
violations = 0
with open(report) as stream:
    for line in stream:
        if line.startswith("violation type"):
            violations += 1
        if line.strip().startswith("srcs:"):
            named |= set(re.findall(r"net:(\S+)", line))
if not violations:
    sys.exit("head_timer_release: the report lists no violation")

database = odb.dbDatabase.create()
odb.read_db(database, f"{results}/{stem}.odb")
block = database.getChip().getBlock()

released = []
kept = []
for name in sorted((named | earlier) - eco):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"head_timer_release: no net {name}")
    if net.isSpecial():
        continue
    loads = [iterm.getInst().getName() for iterm in net.getITerms()]
    if any(load.startswith("u_commit/") for load in loads):
        kept.append(name)
        continue
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    released.append(name)
print(f"head_timer_release: {violations} violations name {len(named)} nets, {len(earlier)} released before, "
      f"{len(released)} held neighbours released: {' '.join(released)}; "
      f"{len(kept)} of the commit unit stay held: {' '.join(kept)}")

odb.write_db(database, f"{results}/{stem}_release.odb")
with open(f"{results}/{stem}_release_nets.txt", "w") as stream:
    stream.write("".join(f"{name}\n" for name in sorted(eco | set(released))))
with open(f"{results}/{stem}_released.txt", "w") as stream:
    stream.write("".join(f"{name}\n" for name in released))
