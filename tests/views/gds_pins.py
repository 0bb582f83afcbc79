import klayout.db as db

# klayout -rd gives gds (the layout) and layers, a list of LAYER/DATATYPE
# whose boxes and texts in the top cell are wanted.
layout = db.Layout()
layout.read(gds)
tops = layout.top_cells()
print(f"VIEWS CELLS {len(tops)}")
top = layout.top_cell()
units = round(1 / layout.dbu)
print(f"VIEWS CELL {top.name} {units}")

for wanted in layers.split():
    number, datatype = (int(value) for value in wanted.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            text = shape.text
            print(f"VIEWS LABEL {text.string} {wanted} {text.x} {text.y}")
        elif shape.is_box():
            box = shape.box
            print(f"VIEWS BOX {wanted} {box.left} {box.bottom} {box.right} {box.top}")
        else:
            box = shape.bbox()
            print(f"VIEWS POLYGON {wanted} {box.left} {box.bottom} {box.right} {box.top}")
print("VIEWS END")
