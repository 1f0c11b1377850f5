"""A streamed GDS written again in place, without its dates."""

# Run as klayout -zz -rd gds=FILE -r flow/gds_undated.py. The stream writer
# stamps the library and every cell with the time of writing, so two streams
# of one layout differ. Without the stamps the same DEF and cell layouts give
# the same bytes, and the checksum in the hand-off manifest holds across builds.
import pya

layout = pya.Layout()
layout.read(gds)  # noqa: F821, set by -rd

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(gds, options)  # noqa: F821
