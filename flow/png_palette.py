# PNG palette

import os
import sys

import pya


def main():
    # Reduce the picture to 256 colours, which keeps a routed layout small
    image = pya.QImage(source)
    if image.isNull():
        print(f"png_palette: can't read {source}")
        return 1
    indexed = image.convertToFormat(pya.QImage.Format_Indexed8)
    indexed.setText("Comment", note)
    if not indexed.save(target, "PNG"):
        print(f"png_palette: can't write {target}")
        return 1

    size = os.path.getsize(target)
    print(f"png_palette: {target}, {indexed.width()} x {indexed.height()}, {size} bytes")
    if size > int(max_bytes):
        print(f"png_palette: FAIL, over {max_bytes} bytes")
        return 1
    return 0


sys.exit(main())
