import pya

# 256 colours keep the README's picture small
image = pya.QImage(source)
if image.isNull():
    raise RuntimeError(f"cannot read {source}")
image = image.convertToFormat(pya.QImage.Format_Indexed8)
if not image.save(target, "PNG", 9):
    raise RuntimeError(f"cannot write {target}")
