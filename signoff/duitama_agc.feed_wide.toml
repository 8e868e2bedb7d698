# ----------------------------------------------------------------------
# duitama_agc.feed_wide.toml    Supply feed points of the 1.5:1 die
# ----------------------------------------------------------------------

# Feed points of the bump array on M9: one site per rail every 50 um,
# VSS at 25 um from the die origin and VDD 25 um further on both axes,
# each a 16 um pad over five straps of its net in each direction. A point
# sits where each of those M9 straps crosses each M8 strap under the pad.
# Sites whose centre lies beyond the core (VDD on the south and west
# edges) are shared with the neighbouring blocks and are left out. The
# points are written by the static drop script of the flow (make ir-drop,
# which writes power_sources.toml); every build on the
# 184.842 x 123.930 um die signs off with them.
[power]
sources.VSS = [
    ["M9", 18.000, 18.000], ["M9", 18.000, 21.500], ["M9", 18.000, 25.000],
    ["M9", 18.000, 28.500], ["M9", 18.000, 32.000], ["M9", 21.500, 18.000],
    ["M9", 21.500, 21.500], ["M9", 21.500, 25.000], ["M9", 21.500, 28.500],
    ["M9", 21.500, 32.000], ["M9", 25.000, 18.000], ["M9", 25.000, 21.500],
    ["M9", 25.000, 25.000], ["M9", 25.000, 28.500], ["M9", 25.000, 32.000],
    ["M9", 28.500, 18.000], ["M9", 28.500, 21.500], ["M9", 28.500, 25.000],
    ["M9", 28.500, 28.500], ["M9", 28.500, 32.000], ["M9", 32.000, 18.000],
    ["M9", 32.000, 21.500], ["M9", 32.000, 25.000], ["M9", 32.000, 28.500],
    ["M9", 32.000, 32.000], ["M9", 18.000, 68.000], ["M9", 18.000, 71.500],
    ["M9", 18.000, 75.000], ["M9", 18.000, 78.500], ["M9", 18.000, 82.000],
    ["M9", 21.500, 68.000], ["M9", 21.500, 71.500], ["M9", 21.500, 75.000],
    ["M9", 21.500, 78.500], ["M9", 21.500, 82.000], ["M9", 25.000, 68.000],
    ["M9", 25.000, 71.500], ["M9", 25.000, 75.000], ["M9", 25.000, 78.500],
    ["M9", 25.000, 82.000], ["M9", 28.500, 68.000], ["M9", 28.500, 71.500],
    ["M9", 28.500, 75.000], ["M9", 28.500, 78.500], ["M9", 28.500, 82.000],
    ["M9", 32.000, 68.000], ["M9", 32.000, 71.500], ["M9", 32.000, 75.000],
    ["M9", 32.000, 78.500], ["M9", 32.000, 82.000], ["M9", 68.000, 18.000],
    ["M9", 68.000, 21.500], ["M9", 68.000, 25.000], ["M9", 68.000, 28.500],
    ["M9", 68.000, 32.000], ["M9", 71.500, 18.000], ["M9", 71.500, 21.500],
    ["M9", 71.500, 25.000], ["M9", 71.500, 28.500], ["M9", 71.500, 32.000],
    ["M9", 75.000, 18.000], ["M9", 75.000, 21.500], ["M9", 75.000, 25.000],
    ["M9", 75.000, 28.500], ["M9", 75.000, 32.000], ["M9", 78.500, 18.000],
    ["M9", 78.500, 21.500], ["M9", 78.500, 25.000], ["M9", 78.500, 28.500],
    ["M9", 78.500, 32.000], ["M9", 82.000, 18.000], ["M9", 82.000, 21.500],
    ["M9", 82.000, 25.000], ["M9", 82.000, 28.500], ["M9", 82.000, 32.000],
    ["M9", 68.000, 68.000], ["M9", 68.000, 71.500], ["M9", 68.000, 75.000],
    ["M9", 68.000, 78.500], ["M9", 68.000, 82.000], ["M9", 71.500, 68.000],
    ["M9", 71.500, 71.500], ["M9", 71.500, 75.000], ["M9", 71.500, 78.500],
    ["M9", 71.500, 82.000], ["M9", 75.000, 68.000], ["M9", 75.000, 71.500],
    ["M9", 75.000, 75.000], ["M9", 75.000, 78.500], ["M9", 75.000, 82.000],
    ["M9", 78.500, 68.000], ["M9", 78.500, 71.500], ["M9", 78.500, 75.000],
    ["M9", 78.500, 78.500], ["M9", 78.500, 82.000], ["M9", 82.000, 68.000],
    ["M9", 82.000, 71.500], ["M9", 82.000, 75.000], ["M9", 82.000, 78.500],
    ["M9", 82.000, 82.000], ["M9", 118.000, 18.000], ["M9", 118.000, 21.500],
    ["M9", 118.000, 25.000], ["M9", 118.000, 28.500], ["M9", 118.000, 32.000],
    ["M9", 121.500, 18.000], ["M9", 121.500, 21.500], ["M9", 121.500, 25.000],
    ["M9", 121.500, 28.500], ["M9", 121.500, 32.000], ["M9", 125.000, 18.000],
    ["M9", 125.000, 21.500], ["M9", 125.000, 25.000], ["M9", 125.000, 28.500],
    ["M9", 125.000, 32.000], ["M9", 128.500, 18.000], ["M9", 128.500, 21.500],
    ["M9", 128.500, 25.000], ["M9", 128.500, 28.500], ["M9", 128.500, 32.000],
    ["M9", 132.000, 18.000], ["M9", 132.000, 21.500], ["M9", 132.000, 25.000],
    ["M9", 132.000, 28.500], ["M9", 132.000, 32.000], ["M9", 118.000, 68.000],
    ["M9", 118.000, 71.500], ["M9", 118.000, 75.000], ["M9", 118.000, 78.500],
    ["M9", 118.000, 82.000], ["M9", 121.500, 68.000], ["M9", 121.500, 71.500],
    ["M9", 121.500, 75.000], ["M9", 121.500, 78.500], ["M9", 121.500, 82.000],
    ["M9", 125.000, 68.000], ["M9", 125.000, 71.500], ["M9", 125.000, 75.000],
    ["M9", 125.000, 78.500], ["M9", 125.000, 82.000], ["M9", 128.500, 68.000],
    ["M9", 128.500, 71.500], ["M9", 128.500, 75.000], ["M9", 128.500, 78.500],
    ["M9", 128.500, 82.000], ["M9", 132.000, 68.000], ["M9", 132.000, 71.500],
    ["M9", 132.000, 75.000], ["M9", 132.000, 78.500], ["M9", 132.000, 82.000],
    ["M9", 168.000, 18.000], ["M9", 168.000, 21.500], ["M9", 168.000, 25.000],
    ["M9", 168.000, 28.500], ["M9", 168.000, 32.000], ["M9", 171.500, 18.000],
    ["M9", 171.500, 21.500], ["M9", 171.500, 25.000], ["M9", 171.500, 28.500],
    ["M9", 171.500, 32.000], ["M9", 175.000, 18.000], ["M9", 175.000, 21.500],
    ["M9", 175.000, 25.000], ["M9", 175.000, 28.500], ["M9", 175.000, 32.000],
    ["M9", 178.500, 18.000], ["M9", 178.500, 21.500], ["M9", 178.500, 25.000],
    ["M9", 178.500, 28.500], ["M9", 178.500, 32.000], ["M9", 182.000, 18.000],
    ["M9", 182.000, 21.500], ["M9", 182.000, 25.000], ["M9", 182.000, 28.500],
    ["M9", 182.000, 32.000], ["M9", 168.000, 68.000], ["M9", 168.000, 71.500],
    ["M9", 168.000, 75.000], ["M9", 168.000, 78.500], ["M9", 168.000, 82.000],
    ["M9", 171.500, 68.000], ["M9", 171.500, 71.500], ["M9", 171.500, 75.000],
    ["M9", 171.500, 78.500], ["M9", 171.500, 82.000], ["M9", 175.000, 68.000],
    ["M9", 175.000, 71.500], ["M9", 175.000, 75.000], ["M9", 175.000, 78.500],
    ["M9", 175.000, 82.000], ["M9", 178.500, 68.000], ["M9", 178.500, 71.500],
    ["M9", 178.500, 75.000], ["M9", 178.500, 78.500], ["M9", 178.500, 82.000],
    ["M9", 182.000, 68.000], ["M9", 182.000, 71.500], ["M9", 182.000, 75.000],
    ["M9", 182.000, 78.500], ["M9", 182.000, 82.000],
]
sources.VDD = [
    ["M9", 43.000, 43.000], ["M9", 43.000, 46.500], ["M9", 43.000, 50.000],
    ["M9", 43.000, 53.500], ["M9", 43.000, 57.000], ["M9", 46.500, 43.000],
    ["M9", 46.500, 46.500], ["M9", 46.500, 50.000], ["M9", 46.500, 53.500],
    ["M9", 46.500, 57.000], ["M9", 50.000, 43.000], ["M9", 50.000, 46.500],
    ["M9", 50.000, 50.000], ["M9", 50.000, 53.500], ["M9", 50.000, 57.000],
    ["M9", 53.500, 43.000], ["M9", 53.500, 46.500], ["M9", 53.500, 50.000],
    ["M9", 53.500, 53.500], ["M9", 53.500, 57.000], ["M9", 57.000, 43.000],
    ["M9", 57.000, 46.500], ["M9", 57.000, 50.000], ["M9", 57.000, 53.500],
    ["M9", 57.000, 57.000], ["M9", 43.000, 93.000], ["M9", 43.000, 96.500],
    ["M9", 43.000, 100.000], ["M9", 43.000, 103.500], ["M9", 43.000, 107.000],
    ["M9", 46.500, 93.000], ["M9", 46.500, 96.500], ["M9", 46.500, 100.000],
    ["M9", 46.500, 103.500], ["M9", 46.500, 107.000], ["M9", 50.000, 93.000],
    ["M9", 50.000, 96.500], ["M9", 50.000, 100.000], ["M9", 50.000, 103.500],
    ["M9", 50.000, 107.000], ["M9", 53.500, 93.000], ["M9", 53.500, 96.500],
    ["M9", 53.500, 100.000], ["M9", 53.500, 103.500], ["M9", 53.500, 107.000],
    ["M9", 57.000, 93.000], ["M9", 57.000, 96.500], ["M9", 57.000, 100.000],
    ["M9", 57.000, 103.500], ["M9", 57.000, 107.000], ["M9", 93.000, 43.000],
    ["M9", 93.000, 46.500], ["M9", 93.000, 50.000], ["M9", 93.000, 53.500],
    ["M9", 93.000, 57.000], ["M9", 96.500, 43.000], ["M9", 96.500, 46.500],
    ["M9", 96.500, 50.000], ["M9", 96.500, 53.500], ["M9", 96.500, 57.000],
    ["M9", 100.000, 43.000], ["M9", 100.000, 46.500], ["M9", 100.000, 50.000],
    ["M9", 100.000, 53.500], ["M9", 100.000, 57.000], ["M9", 103.500, 43.000],
    ["M9", 103.500, 46.500], ["M9", 103.500, 50.000], ["M9", 103.500, 53.500],
    ["M9", 103.500, 57.000], ["M9", 107.000, 43.000], ["M9", 107.000, 46.500],
    ["M9", 107.000, 50.000], ["M9", 107.000, 53.500], ["M9", 107.000, 57.000],
    ["M9", 93.000, 93.000], ["M9", 93.000, 96.500], ["M9", 93.000, 100.000],
    ["M9", 93.000, 103.500], ["M9", 93.000, 107.000], ["M9", 96.500, 93.000],
    ["M9", 96.500, 96.500], ["M9", 96.500, 100.000], ["M9", 96.500, 103.500],
    ["M9", 96.500, 107.000], ["M9", 100.000, 93.000], ["M9", 100.000, 96.500],
    ["M9", 100.000, 100.000], ["M9", 100.000, 103.500], ["M9", 100.000, 107.000],
    ["M9", 103.500, 93.000], ["M9", 103.500, 96.500], ["M9", 103.500, 100.000],
    ["M9", 103.500, 103.500], ["M9", 103.500, 107.000], ["M9", 107.000, 93.000],
    ["M9", 107.000, 96.500], ["M9", 107.000, 100.000], ["M9", 107.000, 103.500],
    ["M9", 107.000, 107.000], ["M9", 143.000, 43.000], ["M9", 143.000, 46.500],
    ["M9", 143.000, 50.000], ["M9", 143.000, 53.500], ["M9", 143.000, 57.000],
    ["M9", 146.500, 43.000], ["M9", 146.500, 46.500], ["M9", 146.500, 50.000],
    ["M9", 146.500, 53.500], ["M9", 146.500, 57.000], ["M9", 150.000, 43.000],
    ["M9", 150.000, 46.500], ["M9", 150.000, 50.000], ["M9", 150.000, 53.500],
    ["M9", 150.000, 57.000], ["M9", 153.500, 43.000], ["M9", 153.500, 46.500],
    ["M9", 153.500, 50.000], ["M9", 153.500, 53.500], ["M9", 153.500, 57.000],
    ["M9", 157.000, 43.000], ["M9", 157.000, 46.500], ["M9", 157.000, 50.000],
    ["M9", 157.000, 53.500], ["M9", 157.000, 57.000], ["M9", 143.000, 93.000],
    ["M9", 143.000, 96.500], ["M9", 143.000, 100.000], ["M9", 143.000, 103.500],
    ["M9", 143.000, 107.000], ["M9", 146.500, 93.000], ["M9", 146.500, 96.500],
    ["M9", 146.500, 100.000], ["M9", 146.500, 103.500], ["M9", 146.500, 107.000],
    ["M9", 150.000, 93.000], ["M9", 150.000, 96.500], ["M9", 150.000, 100.000],
    ["M9", 150.000, 103.500], ["M9", 150.000, 107.000], ["M9", 153.500, 93.000],
    ["M9", 153.500, 96.500], ["M9", 153.500, 100.000], ["M9", 153.500, 103.500],
    ["M9", 153.500, 107.000], ["M9", 157.000, 93.000], ["M9", 157.000, 96.500],
    ["M9", 157.000, 100.000], ["M9", 157.000, 103.500], ["M9", 157.000, 107.000],
]
