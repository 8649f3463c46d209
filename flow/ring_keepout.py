import klayout.db as db

# Variables from klayout -rd: gds_file, cell, out_file

# RING SEGMENTS AND SUPPLY PINS OF THE 32x256 RAM, MACRO FRAME (UM)
# The LEF covers the ring with one met4 obstruction, so the RAM's own met4
# there is read from its GDS. Its met4 supply pins may meet a stack of the
# same net.
bands = {
    "vssd1_low": (1.36, 3.1),
    "vccd1_low": (4.76, 6.5),
    "vccd1_high": (391.0, 392.74),
    "vssd1_high": (394.4, 396.14),
}
own = {
    "vssd1": [(1.36, 1.36, 3.1, 396.14), (476.68, 1.36, 478.42, 396.14)],
    "vccd1": [(473.28, 4.76, 475.02, 392.74), (4.76, 4.76, 6.5, 392.74)],
}
spacing = 0.3
cut_spacing = 0.2

layout = db.Layout()
layout.read(gds_file)
top = layout.cell(cell)
met4 = db.Region(top.begin_shapes_rec(layout.find_layer(71, 20))).merged()

# A stack's via3 beside the RAM's own via3 breaks via3.1 and via3.2 even on
# the same net, where the ring meets its met4 columns at the corners, so the
# cuts keep out whatever their net.
via3 = db.Region(top.begin_shapes_rec(layout.find_layer(70, 44))).merged()

with open(out_file, "w") as out:
    for name, (low, high) in bands.items():
        band = db.Region(db.DBox(-1, low - spacing, 481, high + spacing).to_itype(layout.dbu))
        same = db.Region()
        for box in own[name.split("_")[0]]:
            same.insert(db.DBox(*box).to_itype(layout.dbu))
        spans = sorted([(shape.bbox().left * layout.dbu - spacing, shape.bbox().right * layout.dbu + spacing)
                        for shape in ((met4 - same) & band).each() if not shape.is_empty()]
                       + [(shape.bbox().left * layout.dbu - cut_spacing, shape.bbox().right * layout.dbu + cut_spacing)
                          for shape in (via3 & band).each() if not shape.is_empty()])
        merged = []
        for left, right in spans:
            if merged and left <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], right)
            else:
                merged.append([left, right])
        out.write(name + " " + " ".join(f"{left:.3f}:{right:.3f}" for left, right in merged) + "\n")
