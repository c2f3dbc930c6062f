#!/usr/bin/env python3
"""Fails unless the top's sign-off configuration feeds its grid at the bump
points that scripts/top_bumps.tcl wrote for the present floorplan.

usage: check_bump_sources.py GENERATED.toml CONFIG.toml

In R32 the configuration still held the first outline's points, and the
command's drop check stopped on a point that lay on no wire.
"""
import sys
import tomllib


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1], "rb") as handle:
        generated = tomllib.load(handle).get("sources")
    with open(sys.argv[2], "rb") as handle:
        stated = tomllib.load(handle).get("power", {}).get("sources")
    if not generated:
        sys.exit(f"bump sources: {sys.argv[1]} lists no sources")
    if not stated:
        sys.exit(f"bump sources: {sys.argv[2]} has no [power] sources")
    failed = False
    for rail in sorted(set(generated) | set(stated)):
        made = [tuple(point) for point in generated.get(rail, [])]
        given = [tuple(point) for point in stated.get(rail, [])]
        if made != given:
            failed = True
            missing = sorted(set(made) - set(given))
            extra = sorted(set(given) - set(made))
            print(f"bump sources: {rail}: {len(given)} stated, {len(made)} from the floorplan; "
                  f"{len(missing)} missing (first {missing[:1]}), {len(extra)} not on the floorplan (first {extra[:1]})")
    if failed:
        sys.exit(f"bump sources: copy {sys.argv[1]} into {sys.argv[2]}")
    print(f"bump sources: {sys.argv[2]} feeds {', '.join(f'{rail} at {len(points)}' for rail, points in sorted(stated.items()))} points, as the floorplan's bumps")


if __name__ == "__main__":
    main()
