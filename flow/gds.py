import os
import re
import sys
import tempfile

try:
    import klayout.db as db
except ImportError:
    import pya as db

project_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = "vam"
flavors = ["L", "R", "SL"]

# the SRAMs and the sensor have no layout and stay empty cells
black_boxes = re.compile(r"(fakeram_256x128|fakeregfile_128x64|thermal_droop_sensor)$")

if len(sys.argv) == 3:
    def_file, gds_file = sys.argv[1:]
else:
    def_file = os.environ["VAM_DEF"]
    gds_file = os.environ["VAM_GDS"]
def_file = os.path.abspath(def_file)
gds_file = os.path.abspath(gds_file)
if os.path.exists(gds_file):
    os.remove(gds_file)

# the .lyt names its LEF relative to the DEF's folder, and a LEF that is not
# found costs the vias with only a warning, so every path is made absolute
lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in flavors]
lef_files += [
    os.path.join(platform_dir, "lef", "fakeram_256x128.lef"),
    os.path.join(platform_dir, "lef", "fakeregfile_128x64.lef"),
    os.path.join(project_dir, "views", "thermal_droop_sensor.lef"),
]
gds_files = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in flavors]
for path in [def_file] + lef_files + gds_files:
    if not os.path.isfile(path):
        sys.exit(f"error: {path} not found")

technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

# The reader drops an unknown via or macro with a warning only, so its
# messages are caught and any but these two stop the stream.
harmless = re.compile(r"Warning: (DEF UNITS does not match reader DBU|No mapping for purpose 'BLOCKAGE')")
layout = db.Layout()
with tempfile.TemporaryFile(mode="w+") as messages:
    sys.stdout.flush()
    sys.stderr.flush()
    saved = [os.dup(1), os.dup(2)]
    os.dup2(messages.fileno(), 1)
    os.dup2(messages.fileno(), 2)
    try:
        layout.read(def_file, options)
    finally:
        os.dup2(saved[0], 1)
        os.dup2(saved[1], 2)
        for descriptor in saved:
            os.close(descriptor)
    messages.seek(0)
    warnings = [line.rstrip() for line in messages if line.strip() and not harmless.match(line)]
for line in warnings[:20]:
    print(line)
if warnings:
    sys.exit(f"error: {len(warnings)} messages from reading {def_file}")

top = layout.cell(design)
if top is None:
    sys.exit(f"error: {def_file} has no cell {design}")

# cell layouts replace the LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

empty = [cell.name for cell in stream.each_cell() if cell.is_empty() and not black_boxes.match(cell.name)]
for name in empty:
    print(f"error: cell {name} has no layout")
if empty:
    sys.exit(f"error: {len(empty)} cells without layout, {gds_file} not written")

stream.write(gds_file)
print(f"{gds_file}: {stream.cells()} cells, {stream.cell(design).child_instances()} instances")
