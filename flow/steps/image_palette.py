import pya

# The drawn picture is scaled to 800 pixels on its long side and cut to 256 colours, which keeps it small.
picture = pya.QImage(source)
scaled = picture.scaled(800, 800, pya.Qt.KeepAspectRatio, pya.Qt.SmoothTransformation)
reduced = scaled.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither)
if not reduced.save(target, "PNG", 9):
    raise RuntimeError("cannot write " + target)
