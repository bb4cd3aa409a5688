"""Check that a top GDS carries the full layout of a hardened block at each placement."""

import argparse
import sys

import klayout.db as db


def shape_counts(layout, cell_index, memo):
    """Shapes per layer in the flattened tree of one cell."""
    if cell_index in memo:
        return memo[cell_index]
    cell = layout.cell(cell_index)
    counts = {}
    for layer in layout.layer_indexes():
        size = cell.shapes(layer).size()
        if size:
            info = layout.get_info(layer)
            key = (info.layer, info.datatype)
            counts[key] = counts.get(key, 0) + size
    for instance in cell.each_inst():
        child = shape_counts(layout, instance.cell_index, memo)
        for key, size in child.items():
            counts[key] = counts.get(key, 0) + size * instance.size()
    memo[cell_index] = counts
    return counts


def placements(layout, top_index, block_index):
    """Placements of the block anywhere under the top."""
    found = 0
    for instance in layout.cell(top_index).each_inst():
        if instance.cell_index == block_index:
            found += instance.size()
        else:
            found += placements(layout, instance.cell_index, block_index) * instance.size()
    return found


parser = argparse.ArgumentParser()
parser.add_argument("top_gds")
parser.add_argument("top")
parser.add_argument("block_gds")
parser.add_argument("block")
parser.add_argument("--placements", type=int, required=True)
args = parser.parse_args()

errors = []
top_layout = db.Layout()
top_layout.read(args.top_gds)
block_layout = db.Layout()
block_layout.read(args.block_gds)

top_cell = top_layout.cell(args.top)
own_cell = block_layout.cell(args.block)
merged_cell = top_layout.cell(args.block)
missing = [f"{name} in {path}" for name, path, cell in (
    (args.top, args.top_gds, top_cell), (args.block, args.block_gds, own_cell), (args.block, args.top_gds, merged_cell))
    if cell is None]
if missing:
    print(f"handoff-gds: FAIL no cell {', '.join(missing)}")
    sys.exit(1)

count = placements(top_layout, top_cell.cell_index(), merged_cell.cell_index())
if count != args.placements:
    errors.append(f"{args.top} places {args.block} {count} times, not {args.placements}")

# The block's tree inside the top must hold the same cells and the same shapes on every
# layer as the block's own GDS. An empty reference or a ghost cell has none.
merged_counts = shape_counts(top_layout, merged_cell.cell_index(), {})
own_counts = shape_counts(block_layout, own_cell.cell_index(), {})
merged_tree = sum(1 for _ in merged_cell.called_cells())
own_tree = sum(1 for _ in own_cell.called_cells())
if not merged_counts:
    errors.append(f"{args.block} in {args.top_gds} holds no shapes")
else:
    if merged_tree != own_tree:
        errors.append(f"{args.block} in {args.top_gds} calls {merged_tree} cells, its own GDS {own_tree}")
    differing = [f"{layer}/{datatype} ({merged_counts.get((layer, datatype), 0)} against {own_counts.get((layer, datatype), 0)})"
                 for layer, datatype in sorted(set(merged_counts) | set(own_counts))
                 if merged_counts.get((layer, datatype), 0) != own_counts.get((layer, datatype), 0)]
    if differing:
        errors.append(f"{len(differing)} layers of {args.block} differ from its own GDS, for example {', '.join(differing[:3])}")

# The kit has no layout for its SRAM models, so their cells are empty in both files.
memo = {}
shape_counts(block_layout, own_cell.cell_index(), memo)
empty = sorted(block_layout.cell(index).name for index, counts in memo.items() if not counts)

for error in errors:
    print(f"handoff-gds: FAIL {error}")
total = sum(merged_counts.values())
print(f"handoff-gds: {args.top} places {args.block} {count} times; its tree has {merged_tree} cells and "
      f"{total} shapes on {len(merged_counts)} layers in {args.top_gds}, against {own_tree} cells and "
      f"{sum(own_counts.values())} shapes in {args.block_gds}")
if empty:
    print(f"handoff-gds: empty cells in the tree of {args.block}: {', '.join(empty)}")
sys.exit(1 if errors else 0)
