#!/usr/bin/env python3
"""Write the part of a SPEF file that holds the named nets.

The ECO round reads sign-off's extraction and then lets the resizer estimate every net that it
changes. A repair that tries a change and takes it back leaves that net estimated as well, with the
same pins and cells as before. flow/eco_restore.tcl reads this subset again for the nets that did not
change, so that they are timed on the extraction once more. Header and name map are copied whole; of
the *D_NET sections only those of the named nets are kept. A file without any *D_NET section fails.

Usage: spef_subset.py NETS_FILE IN_SPEF OUT_SPEF   (NETS_FILE: one net name per line, as OpenDB spells it)
"""
import sys


def plain(name):
    # OpenDB escapes the brackets of a flattened name (u_core.cfg_addr\[7\]), the SPEF writer also its
    # dots (u_core\.cfg_addr\[7\]): names are compared without their escapes.
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_subset.py NETS_FILE IN_SPEF OUT_SPEF")
    nets_file, in_spef, out_spef = sys.argv[1:]
    with open(nets_file) as f:
        wanted = {plain(line.rstrip("\n")) for line in f if line.strip()}
    index = {}
    kept = 0
    total = 0
    with open(in_spef) as src, open(out_spef, "w") as dst:
        in_map = False
        keep = True
        for line in src:
            if line.startswith("*NAME_MAP"):
                in_map = True
                dst.write(line)
                continue
            if in_map:
                if line.startswith("*D_NET"):
                    in_map = False
                else:
                    parts = line.split(None, 1)
                    if len(parts) == 2 and parts[0].startswith("*"):
                        index[parts[0]] = parts[1].rstrip("\n")
                    dst.write(line)
                    continue
            if line.startswith("*D_NET"):
                total += 1
                ref = line.split()[1]
                name = plain(index.get(ref, ref))
                keep = name in wanted
                kept += keep
            if keep:
                dst.write(line)
            if line.startswith("*END"):
                keep = True
    missing = len(wanted) - kept
    print(f"SPEF SUBSET {kept} of {total} nets kept from {in_spef}; {missing} named nets not in it")
    if total == 0:
        sys.exit(f"FAIL: no *D_NET section in {in_spef}")


if __name__ == "__main__":
    main()
