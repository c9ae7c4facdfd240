import argparse
import os
import re
import sys
import tomllib

# Under plain python3 the script runs itself again inside OpenROAD, which
# provides the odb module.
try:
    import odb
except ImportError:
    if os.environ.get("ECO_COUNT_IN_OPENROAD"):
        print("eco_count: openroad -python provides no odb module")
        sys.exit(1)
    os.environ["ECO_COUNT_IN_OPENROAD"] = "1"
    try:
        os.execvp("openroad", ["openroad", "-no_init", "-exit", "-python", os.path.abspath(__file__)] + sys.argv[1:])
    except OSError as error:
        print(f"eco_count: cannot start openroad: {error}")
        sys.exit(1)


def cells(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    found = {}
    for inst in database.getChip().getBlock().getInsts():
        pins = tuple(sorted((iterm.getMTerm().getName(), iterm.getNet().getName() if iterm.getNet() else "")
                            for iterm in inst.getITerms() if not iterm.getSigType() in ("POWER", "GROUND")))
        found[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(), pins)
    return found


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("eco")
parser.add_argument("--limit", type=int, default=250)
parser.add_argument("--changed", help="file to write the changed cells to")
parser.add_argument("--frozen", help="sign-off configuration whose [frozen] except list must name exactly the changed cells")
args = parser.parse_args(sys.argv[1:])

base = cells(args.base)
eco = cells(args.eco)
added = [name for name in eco if name not in base]
removed = [name for name in base if name not in eco]
kept = [name for name in base if name in eco]
resized = [name for name in kept if base[name][0] != eco[name][0]]
moved = [name for name in kept if base[name][1:3] != eco[name][1:3]]
rewired = [name for name in kept if base[name][3] != eco[name][3] and name not in resized]
total = len(added) + len(moved) + len(resized)

print(f"eco_count: {len(added)} added, {len(moved)} moved, {len(resized)} resized, {len(removed)} removed")
print(f"eco_count: {len(rewired)} cells with a changed connection")
for label, names in (("added", added), ("moved", moved), ("resized", resized), ("removed", removed), ("rewired", rewired)):
    for name in sorted(names)[:20]:
        print(f"  {label} {name}")
# Every changed cell must stand in the [frozen] except list, which is
# committed: a new base can give the change other spare cells. Fill and
# antenna diodes are left out, since the sign-off command counts neither as
# a change and fails an except entry that names one (run sp_second:
# ANTENNA_166 and the fill beside it).
def is_fill_or_diode(name):
    master = (eco.get(name) or base.get(name))[0]
    return re.match(r"sg13g2_(fill|decap|antenna)", master) is not None


changed = sorted(name for name in set(added) | set(moved) | set(resized) | set(removed) | set(rewired)
                 if not is_fill_or_diode(name))
if args.changed:
    with open(args.changed, "w") as out:
        out.write("".join(f"{name}\n" for name in changed))
if args.frozen:
    try:
        with open(args.frozen, "rb") as file:
            listed = tomllib.load(file)["frozen"]["except"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"eco_count: FAIL, cannot read the [frozen] except list of {args.frozen}: {error!r}")
        sys.exit(1)
    # the configuration names hierarchy with dots
    plain = {name.replace("\\", "").replace("/", ".") for name in changed}
    missing = sorted(plain - set(listed))
    extra = sorted(set(listed) - plain)
    for name in missing:
        print(f"  changed but not listed {name}")
    for name in extra:
        print(f"  listed but not changed {name}")
    if missing or extra:
        print(f"eco_count: FAIL, the changed cells differ from the except list of {args.frozen}")
        sys.exit(1)
    print(f"eco_count: the {len(changed)} changed cells are the except list of {args.frozen}")
if total > args.limit:
    print(f"eco_count: FAIL, {total} cells added, moved or resized, over the limit of {args.limit}")
    sys.exit(1)
print(f"eco_count: PASS, {total} cells added, moved or resized, limit {args.limit}")
