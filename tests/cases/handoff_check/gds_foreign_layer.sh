# expect: layers
# steps: gds
# A shape on 31/0, the layer that KLayout gives the DEF's placement blockages
rm "$CASE_VIEWS/frontage_ipf.gds"
"${PYTHON_EXE:-python3}" -c '
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
layout.top_cell().shapes(layout.layer(31, 0)).insert(db.Box(0, 0, 4000, 4000))
layout.write(sys.argv[2])
' "$HANDOFF/frontage_ipf.gds" "$CASE_VIEWS/frontage_ipf.gds"
