# klayout -zz -r scripts/layout_picture.py -rd layout_def=DEF -rd lefs=LEF,LEF -rd out=PNG [-rd wires=M2,M3]
import klayout.db as db
import klayout.lay as lay

# LEF VIEWS
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = lefs.split(",")
lefdef.produce_special_routing = False
lefdef.produce_labels = False
lefdef.produce_pin_names = False
options.lefdef_config = lefdef

# DRAW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_def, options, True)
view.max_hier()

# LAYERS
# Cell outlines and first metal show where the logic sits, and the macros' obstructions show the
# SRAMs; the supply mesh is left out, since it would cover the rest.
shown = ("OUTLINE", "M1", "M4.OBS", "M4.PIN")
try:
    shown += tuple(wires.split(","))
except NameError:
    pass
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = any(props.source_name.startswith(name) or props.name == name for name in shown) if props.source_name else False
    layer.next()
view.zoom_fit()
view.save_image(out, 1200, 760)
