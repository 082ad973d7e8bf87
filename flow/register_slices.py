import csv
import os
import re
import sys
from collections import defaultdict

from openroad import Design, Tech


def fail(message):
    print(f"register_slices: {message}", file=sys.stderr)
    sys.exit(1)


platform = os.environ["PLATFORM_DIR"]
tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for flavour in ("R", "L", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef")

design = Design(tech)
design.readDef(os.environ["IN_DEF"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# registers by group and flat bit index
# names are matched without DEF escapes and with any suffix that synthesis adds; a name that keeps its
# packed dimensions (tap_q[3][5]) is folded to the flat index of the port bit it comes from
inner_sizes = {
    ("u_filter", "tap_q"): (8,),
    ("u_filter", "symbol_q"): (4, 6),
    ("u_filter", "product_q"): None,
    ("u_filter", "sum_q"): None,
    ("u_gradient", "delayed_q"): (4, 6),
    ("u_gradient", "product_q"): None,
    ("u_gradient", "grad_q"): (12,),
}
name_pattern = re.compile(r"^(u_filter|u_gradient)[./](\w+?)(?:_reg)?((?:\[\d+\])+)(?:[$_.].*)?$")

registers = defaultdict(dict)
for inst in block.getInsts():
    match = name_pattern.match(inst.getName().replace("\\", ""))
    if not match or (match[1], match[2]) not in inner_sizes:
        continue
    group = (match[1], match[2])
    indices = [int(index) for index in re.findall(r"\d+", match[3])]
    sizes = inner_sizes[group]
    if len(indices) > 1:
        if sizes is None or len(indices) != len(sizes) + 1:
            fail(f"cannot fold the index of {inst.getName()}")
        bit = indices[0]
        for index, size in zip(indices[1:], sizes):
            bit = bit * size + index
        indices = [bit]
    if not inst.getMaster().getName().startswith("SDFH"):
        fail(f"{inst.getName()} is a {inst.getMaster().getName()}, not a scan flop")
    registers[group][indices[0]] = inst

# sizes from the ports
taps = len([term for term in block.getBTerms() if term.getName().startswith("tap_in[")]) // 64
tap_count = 8 * taps
expected = {
    ("u_filter", "tap_q"): 8 * tap_count,
    ("u_filter", "symbol_q"): 24 * taps,
    ("u_gradient", "delayed_q"): 24 * taps,
    ("u_gradient", "grad_q"): 12 * tap_count,
}
for group in inner_sizes:
    bits = sorted(registers[group])
    if not bits or bits != list(range(len(bits))):
        fail(f"{'.'.join(group)} is missing or has gaps in its bits")
    if group in expected and len(bits) != expected[group]:
        fail(f"{'.'.join(group)} has {len(bits)} registers, {expected[group]} expected")
product_width = len(registers["u_filter", "product_q"]) // tap_count
sum_width = len(registers["u_filter", "sum_q"]) // 4
if product_width * tap_count != len(registers["u_gradient", "product_q"]) or sum_width * 4 != len(registers["u_filter", "sum_q"]):
    fail("product or sum registers do not divide into words")

# rows and what already sits in them
rows = sorted(block.getRows(), key=lambda row: row.getOrigin()[1])
row_height = rows[0].getSite().getHeight()
site_width = rows[0].getSite().getWidth()
occupied = defaultdict(list)
for inst in block.getInsts():
    if inst.isPlaced():
        box = inst.getBBox()
        for row_y in range(box.yMin(), box.yMax(), row_height):
            occupied[row_y].append((box.xMin(), box.xMax()))


def pin_y(name):
    term = block.findBTerm(name)
    if term is None:
        fail(f"pin {name} is missing")
    return term.getBBox().yCenter()


# columns by the distance of their west edge from the core's east edge, in um
# each slot is 28 sites wide, enough for an SDFHx3, so that a resized flop still fits its site
slot_width = 28 * site_width
column_offsets = {
    "port_east": 1.620,
    "port_middle": 3.132,
    "port_west": 4.644,
    "gradient_product_east": 17.064,
    "gradient_product_west": 18.576,
    "filter_product_east": 21.600,
    "filter_product_west": 23.112,
    "sum_real": 35.100,
    "sum_imaginary": 36.612,
}
core = block.getCoreArea()
column_x = {}
for name, offset in column_offsets.items():
    x = core.xMax() - int(round(offset * dbu))
    column_x[name] = core.xMin() + (x - core.xMin()) // site_width * site_width


def free(row, x):
    if x < row.getBBox().xMin() or x + slot_width > row.getBBox().xMax():
        return False
    return all(x + slot_width <= start or x >= end for start, end in occupied[row.getOrigin()[1]])


orient_names = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
sites = []


# fill slots south to north in target order, each register at the nearest free row at or above its target
def place_column(names, entries):
    slots = [(row, column_x[name]) for row in rows for name in names if free(row, column_x[name])]
    next_slot = 0
    for inst, target in sorted(entries, key=lambda entry: entry[1]):
        while next_slot < len(slots) and slots[next_slot][0].getOrigin()[1] + row_height < target:
            next_slot += 1
        if next_slot == len(slots):
            fail(f"no free slot left in {', '.join(names)} for {inst.getName()}")
        row, x = slots[next_slot]
        next_slot += 1

        y = row.getOrigin()[1]
        inst.setOrient(row.getOrient())
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        box = inst.getBBox()
        if box.xMin() != x or box.yMin() != y:
            fail(f"{inst.getName()} landed at {box.xMin()} {box.yMin()}, not at {x} {y}")
        occupied[y].append((x, x + slot_width))
        sites.append((inst.getName().replace("\\", ""), x / dbu, y / dbu, orient_names[row.getOrient()]))


# stages 2, 8 and 10 beside their own pins
port_registers = []
for group, port in (
    (("u_filter", "tap_q"), "tap_in"),
    (("u_filter", "symbol_q"), "sym_in"),
    (("u_gradient", "delayed_q"), "dly_in"),
    (("u_gradient", "grad_q"), "grad_out"),
):
    for bit, inst in registers[group].items():
        port_registers.append((inst, pin_y(f"{port}[{bit}]")))
place_column(["port_east", "port_middle", "port_west"], port_registers)

# products spread over the pin band of their tap index, from its tap byte to its gradient word
band = []
for index in range(tap_count):
    ends = [pin_y(f"tap_in[{8 * index + bit}]") for bit in range(8)]
    ends += [pin_y(f"grad_out[{12 * index + bit}]") for bit in range(12)]
    band.append((min(ends), max(ends)))

for module, prefix in (("u_gradient", "gradient_product"), ("u_filter", "filter_product")):
    entries = []
    for bit, inst in registers[module, "product_q"].items():
        index, position = divmod(bit, product_width)
        low, high = band[index]
        entries.append((inst, low + (position + 0.5) * (high - low) / product_width))
    place_column([f"{prefix}_east", f"{prefix}_west"], entries)

# sums centred on the products that they add
# component c adds part c%2 of filters 2*(c/2) and 2*(c/2)+1, so the X sums sit in the south half
for part, column in ((0, "sum_real"), (1, "sum_imaginary")):
    entries = []
    for component in (part, part + 2):
        filters = (component // 2 * 2, component // 2 * 2 + 1)
        indices = [(f * taps + k) * 2 + part for f in filters for k in range(taps)]
        centre = sum(band[index][0] + band[index][1] for index in indices) / (2 * len(indices))
        for position in range(sum_width):
            inst = registers["u_filter", "sum_q"][component * sum_width + position]
            entries.append((inst, centre + (position - (sum_width - 1) / 2) * row_height))
    place_column([column], entries)

design.writeDef(os.environ["OUT_DEF"])
with open(os.environ["SITES"], "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["instance", "x", "y", "orientation"])
    for name, x, y, orient in sites:
        writer.writerow([name, f"{x:.3f}", f"{y:.3f}", orient])
print(f"register_slices: {len(sites)} registers in {len(column_offsets)} columns")
