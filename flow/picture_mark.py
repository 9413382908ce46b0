# Mark the places listed by flow/picture_eco.tcl (ECO cells) or flow/picture_routed.tcl
# (spare groups) on their picture, then scale it for the run records
import pya

lines = [line.split() for line in open(marks) if line.strip()]
if not lines or lines[0][0] != "die":
    raise SystemExit(f"picture_mark: {marks} does not start with the die area")
x0, y0, x1, y1 = (float(value) for value in lines[0][1:5])
places = [(kind, float(x), float(y)) for kind, x, y in lines[1:] if kind in ("cell", "group")]
if not places:
    raise SystemExit(f"picture_mark: {marks} lists no cell or group")

image = pya.QImage(source)
pixels = image.width() / (x1 - x0)
painter = pya.QPainter(image)
cell_pen = pya.QPen(pya.QBrush(pya.QColor(255, 40, 40)), max(2.0, image.width() / 300.0))
cell_radius = max(3.0, image.width() / 150.0)
# Spare groups sit on dense routing, so they are drawn as white dots that
# keep about three pixels across the scaled picture.
group_radius = 1.6 * image.width() / float(width)
group_pen = pya.QPen(pya.QBrush(pya.QColor(0, 0, 0)), 0.6 * image.width() / float(width))
for kind, x, y in places:
    px = (x - x0) * pixels
    py = image.height() - (y - y0) * pixels
    if kind == "group":
        painter.setPen(group_pen)
        painter.setBrush(pya.QBrush(pya.QColor(255, 255, 255)))
        painter.drawEllipse(pya.QPointF(px, py), group_radius, group_radius)
    else:
        painter.setPen(cell_pen)
        painter.setBrush(pya.QBrush())
        painter.drawEllipse(pya.QPointF(px, py), cell_radius, cell_radius)
painter.end()

small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
if not small.save(target):
    raise SystemExit(f"picture_mark: cannot write {target}")
print(f"picture_mark: {len(places)} places marked in {target}")
