#!/usr/bin/env python3
# ============================================================================
# check_pins.py
# Placed north-edge pins of ipm_top against the pin order
# ============================================================================

import argparse
import sys

from pin_plan import PlanError, plan, read_def, read_order, read_settings

# Pins are placed on the track grid, so any offset beyond rounding is a move.
TOLERANCE = 0.005


def centre_x(shape):
    return (shape[1] + shape[3]) / 2.0


def main():
    parser = argparse.ArgumentParser(description="Check the placed north-edge pins of ipm_top against the pin order.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--order", required=True, help="pin order file")
    parser.add_argument("--settings", required=True, help="the top's layout settings")
    parser.add_argument("--pin-script", required=True, help="the top's pin placement script")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings, args.pin_script)
        layout = read_def(args.def_file)
        west, south, east, north = layout.die
        planned = plan(read_order(args.order), settings, east - west)
    except PlanError as error:
        print(f"ERROR {error}")
        print("PIN CHECK FAIL (input not read)")
        return 2

    # ---------------------------------------------------------------- north-edge pins
    signals = {name: pin for name, pin in layout.pins.items() if pin.use not in ("POWER", "GROUND")}
    unplaced = sorted(name for name, pin in signals.items() if not pin.shapes)
    north_edge = {name: pin for name, pin in signals.items()
                  if pin.shapes and any(abs(shape[4] - north) < TOLERANCE for shape in pin.shapes)}
    elsewhere = sorted(name for name, pin in signals.items() if pin.shapes and name not in north_edge)
    listed = {pin.name for pin in planned}
    missing = sorted(listed - set(north_edge))
    extra = sorted(set(north_edge) - listed)

    # ---------------------------------------------------------------- order, layer and position
    placed_order = sorted(north_edge, key=lambda name: min(centre_x(shape) for shape in north_edge[name].shapes))
    planned_order = [pin.name for pin in planned if pin.name in north_edge]
    first_wrong = next((index for index, (placed, wanted) in enumerate(zip(placed_order, planned_order))
                        if placed != wanted), None)
    wrong_layer, moved = [], []
    worst = 0.0
    for pin in planned:
        if pin.name not in north_edge:
            continue
        shapes = north_edge[pin.name].shapes
        layers = sorted({shape[0] for shape in shapes})
        if layers != [pin.layer]:
            wrong_layer.append(f"{pin.name} on {','.join(layers)}")
        offset = max(abs(centre_x(shape) - pin.x) for shape in shapes)
        worst = max(worst, offset)
        if offset > TOLERANCE:
            moved.append(f"{pin.name} at {centre_x(shapes[0]):.3f}, planned {pin.x:.3f}")

    # ---------------------------------------------------------------- report
    items = [
        ("listed pins", f"{len(planned)} listed, {len(north_edge)} on the north edge", len(planned) == len(north_edge)),
        ("missing", ", ".join(missing[:5]) or "none", not missing),
        ("unlisted", ", ".join(extra[:5]) or "none", not extra),
        ("off the north edge", ", ".join((unplaced + elsewhere)[:5]) or "none", not unplaced and not elsewhere),
        ("order", "west to east as listed" if first_wrong is None else
         f"position {first_wrong} holds {placed_order[first_wrong]}, listed {planned_order[first_wrong]}",
         first_wrong is None),
        ("layer", f"every pin on {settings.layer}" if not wrong_layer else "; ".join(wrong_layer[:5]), not wrong_layer),
        ("position", f"worst offset {worst:.3f} um (tolerance {TOLERANCE} um)"
         + (f"; {'; '.join(moved[:3])}" if moved else ""), not moved),
    ]
    failed = 0
    for name, figure, passed in items:
        failed += not passed
        print(f"{name:<20} {'PASS' if passed else 'FAIL':<5} {figure}")
    print(f"PIN CHECK {'FAIL' if failed else 'PASS'} ({failed} failed) on {args.def_file}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
