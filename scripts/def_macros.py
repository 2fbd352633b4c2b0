"""LEF files of the macros that a DEF places."""
import os
import re


def macro_lefs(def_file, platform):
    """The platform's LEF of every master in COMPONENTS that is not a standard cell."""
    masters = set()
    in_components = False
    with open(def_file) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match and not re.search(r"_ASAP7_75t_(R|L|SL)$", match.group(1)):
                    masters.add(match.group(1))
    lefs = [f"{platform}/lef/{master}.lef" for master in sorted(masters)]
    missing = [lef for lef in lefs if not os.path.isfile(lef)]
    if missing:
        raise SystemExit(f"no LEF for the macros {', '.join(missing)}")
    return lefs
