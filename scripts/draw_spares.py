# Picture of a routed level's spare clusters

import os
import sys

import pya


def fail(message):
    print(f"spares picture: {message}")
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"give -rd {name}=...")
    return value


layout_def = setting("def")
table_path = setting("table")
lef_files = setting("lefs").split()
technology_file = setting("tech")
image = setting("image")
image_width = int(setting("width", "1200"))

# Read the routed spare table
clusters = []
try:
    with open(table_path) as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                clusters.append((words[0], [float(word) for word in words[1:7]]))
            except ValueError:
                fail(f"{table_path}:{number}: cannot read {line.strip()!r}")
            if len(words) < 7 or (len(words) - 7) % 2:
                fail(f"{table_path}:{number}: a cluster needs a centre, a box and cell-master pairs")
except OSError as error:
    fail(f"cannot read {table_path}: {error.strerror}")
if not clusters:
    fail(f"{table_path} lists no cluster")
print(f"spares picture: {len(clusters)} clusters in {table_path}")

# Read the routed layout with the kit's layer map, without pin labels
# The LEF files are named by their full paths, because the technology file's own paths count
# from the folder of the DEF.
for path in [layout_def, technology_file] + lef_files:
    if not os.path.isfile(path):
        fail(f"no file {path}")
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()
die = top.dbbox()
print(f"spares picture: read {layout_def}, top cell {top.name}, {die.width():.2f} x {die.height():.2f} um")

# Size the marks in pixels of the picture
window = die.enlarged(die.width() * 0.01, die.width() * 0.01)
pixel = window.width() / image_width
frame = 2 * pixel
margin = 2 * pixel


def frame_of(box):
    return pya.DBox(*box).enlarged(margin + frame, margin + frame)


def plate_size(name, size):
    return 0.9 * size * len(name) + 4 * pixel, 1.35 * size


def beside(name, outer, size):
    """Plates for a name around its frame, above it first, each kept inside the window"""
    width, height = plate_size(name, size)
    middle = outer.center().x - width / 2
    level = outer.center().y - height / 2
    above = outer.top + pixel
    below = outer.bottom - pixel - height
    right = outer.right + pixel
    left = outer.left - pixel - width
    for x, y in ((middle, above), (middle, below), (right, level), (left, level), (right, above),
                 (left, above), (right, below), (left, below)):
        x = min(max(x, window.left), window.right - width)
        y = min(max(y, window.bottom), window.top - height)
        yield pya.DBox(x, y, x + width, y + height)


def leader(outer, plate):
    """Line from the near side of a plate to the nearest point of its frame"""
    start = pya.DPoint(plate.right if plate.right < outer.left else plate.left, plate.center().y)
    end = pya.DPoint(min(max(start.x, outer.left), outer.right), min(max(start.y, outer.bottom), outer.top))
    return pya.DPath([start, end], pixel)


def arrange(size):
    """Plates and leader lines of every name, with the names that found no free place counted"""
    frames = [frame_of(box[2:]) for _, box in clusters]
    placed = [None] * len(clusters)
    obstacles = list(frames)

    # Put each name beside its frame where it covers no mark
    for index, ((name, _), outer) in enumerate(zip(clusters, frames)):
        for plate in beside(name, outer, size):
            if not any(plate.overlaps(other) for other in obstacles):
                placed[index] = (plate, None)
                obstacles.append(plate)
                break
    rest = [index for index, item in enumerate(placed) if item is None]
    if not rest:
        return placed, 0, 0, 0

    # Stack the rest in columns left and right of the crowded group, in the order of their
    # heights, so that the leader lines do not cross
    group = pya.DBox()
    for index in rest:
        group += frames[index]
    band = [other for other in obstacles if other.right > group.left and other.left < group.right]
    edge_left = min(other.left for other in band) - 4 * pixel
    edge_right = max(other.right for other in band) + 4 * pixel
    width = max(plate_size(clusters[index][0], size)[0] for index in rest)
    height = plate_size("", size)[1] + pixel
    slots = max(1, int((window.height() - 2 * pixel) // height))
    sides = {"left": [], "right": []}
    for index in rest:
        sides["left" if frames[index].center().x < group.center().x else "right"].append(index)
    crowded = 0
    columns = max(-(-len(members) // slots) for members in sides.values())
    for side, members in sides.items():
        members.sort(key=lambda index: frames[index].center().y)
        rows = [window.bottom + pixel + height * row for row in range(slots)]
        row = -1
        for order, index in enumerate(members):
            column, place = divmod(order, slots)
            in_column = min(len(members) - column * slots, slots)
            wanted = frames[index].center().y - height / 2
            row = min(range(row + 1 if place else 0, slots - in_column + place + 1),
                      key=lambda candidate: abs(rows[candidate] - wanted))
            if side == "left":
                x = edge_left - (column + 1) * (width + 4 * pixel)
            else:
                x = edge_right + column * (width + 4 * pixel)
            step = (-1 if side == "left" else 1) * width / 4
            for _ in range(40):
                x = min(max(x, window.left), window.right - width)
                plate = pya.DBox(x, rows[row], x + width, rows[row] + height - pixel)
                if not any(plate.overlaps(other) for other in obstacles):
                    break
                x += step
            crowded += any(plate.overlaps(other) for other in obstacles)
            obstacles.append(plate)
            placed[index] = (plate, leader(frames[index], plate))
    return placed, crowded, len(rest), columns


# Pick the largest name size from 15 to 9 pixels that leaves no name touching a mark and needs one
# column a side at most, or else the size that comes closest
choices = []
for pixels in range(15, 8, -1):
    placed, crowded, leaders, columns = arrange(pixels * pixel)
    choices.append((crowded, max(columns, 1), -pixels, leaders, placed))
    if not crowded and columns <= 1:
        break
crowded, columns, pixels, leaders, placed = min(choices, key=lambda choice: choice[:3])
text_size = -pixels * pixel
print(f"spares picture: names {-pixels} px high, {leaders} of them in columns with leader lines"
      + (f", {crowded} touching another mark" if crowded else ""))

# Draw a frame around each cluster and its name on a white plate
box_layer = layout.layer(pya.LayerInfo(1000, 0, "spare_box"))
leader_layer = layout.layer(pya.LayerInfo(1001, 0, "spare_leader"))
plate_layer = layout.layer(pya.LayerInfo(1002, 0, "spare_plate"))
label_layer = layout.layer(pya.LayerInfo(1003, 0, "spare_label"))
for (name, box), (plate, line) in zip(clusters, placed):
    outer = frame_of(box[2:])
    inner = outer.enlarged(-frame, -frame)
    ring = pya.Region(outer.to_itype(layout.dbu)) - pya.Region(inner.to_itype(layout.dbu))
    top.shapes(box_layer).insert(ring.merged())
    top.shapes(plate_layer).insert(plate)
    if line:
        top.shapes(leader_layer).insert(line)
    label = pya.DText(name, pya.DTrans(pya.DVector(plate.center().x, plate.bottom + 0.3 * text_size)))
    label.size = text_size
    label.halign = pya.HAlign.HAlignCenter
    label.valign = pya.VAlign.VAlignBottom
    top.shapes(label_layer).insert(label)

# Count the frames and labels drawn
drawn = top.shapes(box_layer).size()
labelled = top.shapes(label_layer).size()
print(f"spares picture: {drawn} cluster boxes and {labelled} labels drawn")
if drawn != len(clusters) or labelled != len(clusters):
    fail(f"{drawn} boxes and {labelled} labels drawn for {len(clusters)} clusters")

# Show the layout in pale colours on white and the marks on top
# The names take the scalable stroke font, since the default font keeps a small fixed size.
# Ghost cells are hidden, because every empty cell would otherwise be drawn as a dark frame.
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.add_missing_layers()
metals = {19: 0xdddddd, 20: 0xc9dcf0, 30: 0xd3ebd3, 40: 0xf4e6d2, 50: 0xf0e4f4}
marks = {1000: 0xd0006f, 1001: 0x0a2a8c, 1002: 0xffffff, 1003: 0x0a2a8c}
for layer in view.each_layer():
    number = layer.source_layer
    if number in marks:
        layer.fill_color = marks[number]
        layer.frame_color = marks[number]
        layer.dither_pattern = 0
        layer.width = 2 if number == 1003 else 1
    elif number in metals and layer.source_datatype in (0, 251):
        layer.fill_color = metals[number]
        layer.frame_color = metals[number]
        layer.dither_pattern = 0
    elif number == 235:
        layer.frame_color = 0xa0a0a0
        layer.dither_pattern = 1
    else:
        layer.visible = False
view.max_hier()
view.zoom_box(window)
image_height = int(round(image_width * window.height() / window.width()))
view.save_image(image, image_width, image_height)
print(f"spares picture: wrote {image}, {image_width} x {image_height} px")
