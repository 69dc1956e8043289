# ============================================================================
# check_top_metal.py
# Nothing drawn on TopMetal2 or TopVia2
# ============================================================================

import sys

import klayout.db as kdb

# TopMetal2 and TopVia2 carry the chip's grid, so the block must leave them
# empty. Metal1 and TopMetal1 must hold shapes, to show that the stream was
# read at all.
FORBIDDEN = {"TopVia2": 133, "TopMetal2": 134}
REQUIRED  = {"Metal1": 8, "TopMetal1": 126}


def shapes_on(layout, top, layer_number, limit=None):
    count = 0
    for layer_index in layout.layer_indexes():
        if layout.get_info(layer_index).layer != layer_number:
            continue
        shapes = top.begin_shapes_rec(layer_index)
        while not shapes.at_end():
            count += 1
            if limit is not None and count >= limit:
                return count
            shapes.next()
    return count


def main():
    if len(sys.argv) != 3:
        print("usage: check_top_metal.py GDS TOPCELL")
        return 2
    gds, top_name = sys.argv[1:]

    layout = kdb.Layout()
    try:
        layout.read(gds)
    except Exception as error:
        print(f"TOP METAL FAIL: cannot read {gds}: {error}")
        return 1
    top = layout.cell(top_name)
    if top is None:
        print(f"TOP METAL FAIL: no cell {top_name} in {gds}")
        return 1

    passed = True
    for name, number in REQUIRED.items():
        count = shapes_on(layout, top, number, limit=1)
        print(f"{name:10s} layer {number:3d}  {'present' if count else 'empty':>10s}")
        if count == 0:
            print(f"  {name} is empty, so the stream is not a routed layout")
            passed = False
    for name, number in FORBIDDEN.items():
        count = shapes_on(layout, top, number)
        print(f"{name:10s} layer {number:3d}  {count:10d} shapes")
        if count:
            passed = False

    print("TOP METAL PASS" if passed else "TOP METAL FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
