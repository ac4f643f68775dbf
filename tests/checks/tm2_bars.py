# klayout -zz -r tm2_bars.py -rd output=GDS -rd gap=UM -rd run=UM [-rd layer=N]:
# two TopMetal2 bars 15 um wide, side by side along a run, for the self-test
# of scripts/check_tm2_wide; layer 126 (TopMetal1) gives a GDS without TopMetal2
import pya

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell('TOP')
index = layout.layer(int(globals().get('layer', '134')), 0)
width, gap, length = 15.0, float(gap), float(run)
cell.shapes(index).insert(pya.DBox(0, 0, length, width))
cell.shapes(index).insert(pya.DBox(0, width + gap, length, 2 * width + gap))
layout.write(output)
