import pya
from collections import Counter

# The flow's merge reads the partition GDS into the top layout, and KLayout
# adds the shapes of a cell to any cell of the same name already there. Kit
# cells then hold every shape twice, and a DEF via that both levels name alike
# but draw differently (VIA_VIA56_2_2_66_58, M6 enclosure 66 nm in the
# partition and 88 nm in the top) gets both drawings inside the partition.
# Each shared cell loses the partition's copy of its shapes again, and where
# the two drawings differ the partition keeps its own under a prefixed name.
layout = pya.Layout()
layout.read(gds)
library = pya.Layout()
library.read(partition)
block = library.top_cell()


def shape_key(layout, layer, shape):
    info = layout.get_info(layer)
    return (info.layer, info.datatype, str(shape))


# SHARED CELLS
renamed = {}
for source in library.each_cell():
    if source.cell_index() == block.cell_index():
        continue
    target = layout.cell(source.name)
    own = Counter(shape_key(library, layer, shape)
                  for layer in library.layer_indexes()
                  for shape in source.shapes(layer).each())

    removed = Counter()
    survivors = {}
    for layer in layout.layer_indexes():
        kept = pya.Shapes()
        for shape in target.shapes(layer).each():
            key = shape_key(layout, layer, shape)
            if removed[key] < own[key]:
                removed[key] += 1
            else:
                kept.insert(shape)
        survivors[layer] = kept

    rest = Counter(shape_key(layout, layer, shape)
                   for layer, kept in survivors.items()
                   for shape in kept.each())
    if not rest:
        continue

    for layer, kept in survivors.items():
        target.shapes(layer).clear()
        target.shapes(layer).insert(kept)
    if rest != own:
        copy = layout.create_cell(f"{block.name}_{source.name}")
        copy.copy_shapes(source)
        renamed[target.cell_index()] = copy.cell_index()

# PARTITION INSTANCES
merged = layout.cell(block.name)
moved = [instance for instance in merged.each_inst() if instance.cell_index in renamed]
for instance in moved:
    instance.cell_index = renamed[instance.cell_index]

layout.write(gds)
names = ", ".join(sorted(layout.cell(index).name for index in renamed.values()))
print(f"partition cells split from the top: {len(renamed)} ({names}), instances moved: {len(moved)}")
