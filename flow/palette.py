# ==============================================================================
# palette.py    Layout picture reduced to an 8-bit palette
# ==============================================================================

import os
import sys

import pya

picture = os.environ.get("PICTURE_PNG", "")
image = pya.QImage(picture)
if not picture or image.isNull():
    # KLayout ends with status 0 on sys.exit with a message.
    print(f"palette: cannot read picture '{picture}'", file=sys.stderr)
    sys.exit(1)

# Threshold colours keep the wires' flat colours, where dithering would
# double the file.
image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither).save(picture)
print(f"palette: {picture}, {os.path.getsize(picture) // 1024} KB")
