# ============================================================================
# flat_xor.py : flat layout against the hierarchical one
# ============================================================================
# klayout -zz -rd flat_gds=FLAT.gds -rd cluster_gds=CLUSTER.gds -rd threads=4 -r flow/handoff/flat_xor.py

import pya

layouts = []
for path in (flat_gds, cluster_gds):  # noqa: F821 (given with -rd)
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
flat_layout, cluster_layout = layouts

# Pin shapes (datatype 251) of the flat layout must all be pins of the
# cluster as well. The engines' pins are no pins in the flat database, so
# the cluster's extra pin shapes are only counted. Labels are texts, which
# a region leaves out.
PIN_DATATYPE = 251
layer_infos = {}
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer_infos[(info.layer, info.datatype)] = info

store = pya.DeepShapeStore()
store.threads = int(threads)  # noqa: F821 (given with -rd)
failed = 0
for key in sorted(layer_infos):
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer_infos[key])
        top = layout.top_cell()
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(top.begin_shapes_rec(index), store))
    if key[1] == PIN_DATATYPE:
        difference = regions[0] - regions[1]
        left_out = (regions[1] - regions[0]).count()
        note = f", {left_out} cluster pin shapes not pins in the flat layout"
    else:
        difference = regions[0] ^ regions[1]
        note = ""
    count = difference.count()
    area = difference.area() * flat_layout.dbu * flat_layout.dbu
    print(f"flat xor layer {key[0]}/{key[1]}: flat {regions[0].count()} shapes, "
          f"cluster {regions[1].count()}, differing {count} ({area:.4f} um2){note}")
    if count:
        failed += 1

if not layer_infos:
    print("FLAT XOR FAIL: no layer to compare")
elif failed:
    print(f"FLAT XOR FAIL: {failed} layers differ")
else:
    print("FLAT XOR PASS")
