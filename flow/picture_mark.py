# Mark the places listed by flow/picture_eco.tcl on its picture, then scale it for the run records
import pya

lines = [line.split() for line in open(marks) if line.strip()]
if not lines or lines[0][0] != "die":
    raise SystemExit(f"picture_mark: {marks} does not start with the die area")
x0, y0, x1, y1 = (float(value) for value in lines[0][1:5])
cells = [(float(x), float(y)) for kind, x, y in lines[1:] if kind == "cell"]
if not cells:
    raise SystemExit(f"picture_mark: {marks} lists no cell")

image = pya.QImage(source)
pixels = image.width() / (x1 - x0)
painter = pya.QPainter(image)
painter.setPen(pya.QPen(pya.QBrush(pya.QColor(255, 40, 40)), max(2.0, image.width() / 300.0)))
radius = max(3.0, image.width() / 150.0)
for x, y in cells:
    px = (x - x0) * pixels
    py = image.height() - (y - y0) * pixels
    painter.drawEllipse(pya.QPointF(px, py), radius, radius)
painter.end()

small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
if not small.save(target):
    raise SystemExit(f"picture_mark: cannot write {target}")
print(f"picture_mark: {len(cells)} cells marked in {target}")
