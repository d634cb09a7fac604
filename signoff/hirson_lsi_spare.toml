include = "signoff/hirson_lsi.limits.toml"
design = "designs/hirson_lsi.json"

# the top as shipped: the routed top with spare cells (make spare-top),
# judged against the flow's own synthesis
[files]
synth = "build/flow/top/1_synth/hirson_lsi.v"
def = "build/spare/top/6_final.def"
gds = "build/spare/top/6_final.gds"

# the bench's own SRAM model, which can also store words with bad parity
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/fakeram7_2048x39.sv"]

[[macro]]
name = "lsi_lane"
lef = "build/spare/lane/lsi_lane.lef"
gds = "build/spare/lane/6_final.gds"
lib = { slow = "build/spare/lane/lsi_lane_ss.lib", typical = "build/spare/lane/lsi_lane_tt.lib", fast = "build/spare/lane/lsi_lane_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/hirson_lsi.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hirson_lsi.shift.sdc"]

# The chip's feed, as the integration notes require it: horizontal M8 straps
# 1.2 um wide over the whole block, a VDD strap every 21.6 um from y = 10.8 um
# and a VSS strap every 21.6 um from y = 21.6 um, each joined by a via stack to
# every M7 strap of its net that it crosses. The lists hold those crossings and
# are generated from the spare top's routed DEF by scripts/chip_feed.py (make
# spare-feed).
[power]
# Each lane counts at its own whole run's power (9.26 mW on the workload),
# rounded up to 10 mW for the cells that the revision adds, until a whole run
# of the present lane gives its figure.
macro_mw.lsi_lane = 10.0
sources.VDD = [["M7", 3.720, 10.800], ["M7", 3.720, 32.400], ["M7", 3.720, 54.000], ["M7", 3.720, 75.600], ["M7", 3.720, 97.200], ["M7", 3.720, 118.800], ["M7", 3.720, 140.400], ["M7", 3.720, 162.000], ["M7", 3.720, 183.600], ["M7", 3.720, 205.200], ["M7", 3.720, 226.800], ["M7", 3.720, 248.400], ["M7", 3.720, 270.000], ["M7", 3.720, 291.600], ["M7", 14.520, 10.800], ["M7", 14.520, 32.400], ["M7", 14.520, 54.000], ["M7", 14.520, 75.600], ["M7", 14.520, 97.200], ["M7", 14.520, 118.800], ["M7", 14.520, 140.400], ["M7", 14.520, 162.000], ["M7", 14.520, 183.600], ["M7", 14.520, 205.200], ["M7", 14.520, 226.800], ["M7", 14.520, 248.400], ["M7", 14.520, 270.000], ["M7", 14.520, 291.600], ["M7", 25.320, 10.800], ["M7", 25.320, 32.400], ["M7", 25.320, 54.000], ["M7", 25.320, 75.600], ["M7", 25.320, 97.200], ["M7", 25.320, 118.800], ["M7", 25.320, 140.400], ["M7", 25.320, 162.000], ["M7", 25.320, 183.600], ["M7", 25.320, 205.200], ["M7", 25.320, 226.800], ["M7", 25.320, 248.400], ["M7", 25.320, 270.000], ["M7", 25.320, 291.600], ["M7", 36.120, 10.800], ["M7", 36.120, 32.400], ["M7", 36.120, 54.000], ["M7", 36.120, 75.600], ["M7", 36.120, 97.200], ["M7", 36.120, 118.800], ["M7", 36.120, 140.400], ["M7", 36.120, 162.000], ["M7", 36.120, 183.600], ["M7", 36.120, 205.200], ["M7", 36.120, 226.800], ["M7", 36.120, 248.400], ["M7", 36.120, 270.000], ["M7", 36.120, 291.600], ["M7", 46.920, 10.800], ["M7", 46.920, 32.400], ["M7", 46.920, 54.000], ["M7", 46.920, 75.600], ["M7", 46.920, 97.200], ["M7", 46.920, 118.800], ["M7", 46.920, 140.400], ["M7", 46.920, 162.000], ["M7", 46.920, 183.600], ["M7", 46.920, 205.200], ["M7", 46.920, 226.800], ["M7", 46.920, 248.400], ["M7", 46.920, 270.000], ["M7", 46.920, 291.600], ["M7", 57.720, 10.800], ["M7", 57.720, 32.400], ["M7", 57.720, 54.000], ["M7", 57.720, 75.600], ["M7", 57.720, 97.200], ["M7", 57.720, 118.800], ["M7", 57.720, 140.400], ["M7", 57.720, 162.000], ["M7", 57.720, 183.600], ["M7", 57.720, 205.200], ["M7", 57.720, 226.800], ["M7", 57.720, 248.400], ["M7", 57.720, 270.000], ["M7", 57.720, 291.600], ["M7", 68.520, 10.800], ["M7", 68.520, 32.400], ["M7", 68.520, 54.000], ["M7", 68.520, 75.600], ["M7", 68.520, 97.200], ["M7", 68.520, 118.800], ["M7", 68.520, 140.400], ["M7", 68.520, 162.000], ["M7", 68.520, 183.600], ["M7", 68.520, 205.200], ["M7", 68.520, 226.800], ["M7", 68.520, 248.400], ["M7", 68.520, 270.000], ["M7", 68.520, 291.600], ["M7", 79.320, 10.800], ["M7", 79.320, 32.400], ["M7", 79.320, 54.000], ["M7", 79.320, 75.600], ["M7", 79.320, 97.200], ["M7", 79.320, 118.800], ["M7", 79.320, 140.400], ["M7", 79.320, 162.000], ["M7", 79.320, 183.600], ["M7", 79.320, 205.200], ["M7", 79.320, 226.800], ["M7", 79.320, 248.400], ["M7", 79.320, 270.000], ["M7", 79.320, 291.600], ["M7", 90.120, 10.800], ["M7", 90.120, 32.400], ["M7", 90.120, 54.000], ["M7", 90.120, 75.600], ["M7", 90.120, 97.200], ["M7", 90.120, 118.800], ["M7", 90.120, 140.400], ["M7", 90.120, 162.000], ["M7", 90.120, 183.600], ["M7", 90.120, 205.200], ["M7", 90.120, 226.800], ["M7", 90.120, 248.400], ["M7", 90.120, 270.000], ["M7", 90.120, 291.600], ["M7", 100.920, 10.800], ["M7", 100.920, 32.400], ["M7", 100.920, 54.000], ["M7", 100.920, 75.600], ["M7", 100.920, 97.200], ["M7", 100.920, 118.800], ["M7", 100.920, 140.400], ["M7", 100.920, 162.000], ["M7", 100.920, 183.600], ["M7", 100.920, 205.200], ["M7", 100.920, 226.800], ["M7", 100.920, 248.400], ["M7", 100.920, 270.000], ["M7", 100.920, 291.600], ["M7", 111.720, 10.800], ["M7", 111.720, 32.400], ["M7", 111.720, 54.000], ["M7", 111.720, 75.600], ["M7", 111.720, 97.200], ["M7", 111.720, 118.800], ["M7", 111.720, 140.400], ["M7", 111.720, 162.000], ["M7", 111.720, 183.600], ["M7", 111.720, 205.200], ["M7", 111.720, 226.800], ["M7", 111.720, 248.400], ["M7", 111.720, 270.000], ["M7", 111.720, 291.600], ["M7", 122.520, 10.800], ["M7", 122.520, 32.400], ["M7", 122.520, 54.000], ["M7", 122.520, 75.600], ["M7", 122.520, 97.200], ["M7", 122.520, 118.800], ["M7", 122.520, 140.400], ["M7", 122.520, 162.000], ["M7", 122.520, 183.600], ["M7", 122.520, 205.200], ["M7", 122.520, 226.800], ["M7", 122.520, 248.400], ["M7", 122.520, 270.000], ["M7", 122.520, 291.600], ["M7", 133.320, 10.800], ["M7", 133.320, 32.400], ["M7", 133.320, 54.000], ["M7", 133.320, 75.600], ["M7", 133.320, 97.200], ["M7", 133.320, 118.800], ["M7", 133.320, 140.400], ["M7", 133.320, 162.000], ["M7", 133.320, 183.600], ["M7", 133.320, 205.200], ["M7", 133.320, 226.800], ["M7", 133.320, 248.400], ["M7", 133.320, 270.000], ["M7", 133.320, 291.600], ["M7", 144.120, 10.800], ["M7", 144.120, 32.400], ["M7", 144.120, 54.000], ["M7", 144.120, 75.600], ["M7", 144.120, 97.200], ["M7", 144.120, 118.800], ["M7", 144.120, 140.400], ["M7", 144.120, 162.000], ["M7", 144.120, 183.600], ["M7", 144.120, 205.200], ["M7", 144.120, 226.800], ["M7", 144.120, 248.400], ["M7", 144.120, 270.000], ["M7", 144.120, 291.600], ["M7", 154.920, 10.800], ["M7", 154.920, 32.400], ["M7", 154.920, 54.000], ["M7", 154.920, 75.600], ["M7", 154.920, 97.200], ["M7", 154.920, 118.800], ["M7", 154.920, 140.400], ["M7", 154.920, 162.000], ["M7", 154.920, 183.600], ["M7", 154.920, 205.200], ["M7", 154.920, 226.800], ["M7", 154.920, 248.400], ["M7", 154.920, 270.000], ["M7", 154.920, 291.600], ["M7", 165.720, 10.800], ["M7", 165.720, 32.400], ["M7", 165.720, 54.000], ["M7", 165.720, 75.600], ["M7", 165.720, 97.200], ["M7", 165.720, 118.800], ["M7", 165.720, 140.400], ["M7", 165.720, 162.000], ["M7", 165.720, 183.600], ["M7", 165.720, 205.200], ["M7", 165.720, 226.800], ["M7", 165.720, 248.400], ["M7", 165.720, 270.000], ["M7", 165.720, 291.600], ["M7", 176.520, 10.800], ["M7", 176.520, 32.400], ["M7", 176.520, 54.000], ["M7", 176.520, 75.600], ["M7", 176.520, 97.200], ["M7", 176.520, 118.800], ["M7", 176.520, 140.400], ["M7", 176.520, 162.000], ["M7", 176.520, 183.600], ["M7", 176.520, 205.200], ["M7", 176.520, 226.800], ["M7", 176.520, 248.400], ["M7", 176.520, 270.000], ["M7", 176.520, 291.600], ["M7", 187.320, 10.800], ["M7", 187.320, 32.400], ["M7", 187.320, 54.000], ["M7", 187.320, 75.600], ["M7", 187.320, 97.200], ["M7", 187.320, 118.800], ["M7", 187.320, 140.400], ["M7", 187.320, 162.000], ["M7", 187.320, 183.600], ["M7", 187.320, 205.200], ["M7", 187.320, 226.800], ["M7", 187.320, 248.400], ["M7", 187.320, 270.000], ["M7", 187.320, 291.600], ["M7", 198.120, 10.800], ["M7", 198.120, 32.400], ["M7", 198.120, 54.000], ["M7", 198.120, 75.600], ["M7", 198.120, 97.200], ["M7", 198.120, 118.800], ["M7", 198.120, 140.400], ["M7", 198.120, 162.000], ["M7", 198.120, 183.600], ["M7", 198.120, 205.200], ["M7", 198.120, 226.800], ["M7", 198.120, 248.400], ["M7", 198.120, 270.000], ["M7", 198.120, 291.600], ["M7", 208.920, 10.800], ["M7", 208.920, 32.400], ["M7", 208.920, 54.000], ["M7", 208.920, 75.600], ["M7", 208.920, 97.200], ["M7", 208.920, 118.800], ["M7", 208.920, 140.400], ["M7", 208.920, 162.000], ["M7", 208.920, 183.600], ["M7", 208.920, 205.200], ["M7", 208.920, 226.800], ["M7", 208.920, 248.400], ["M7", 208.920, 270.000], ["M7", 208.920, 291.600], ["M7", 219.720, 10.800], ["M7", 219.720, 32.400], ["M7", 219.720, 54.000], ["M7", 219.720, 75.600], ["M7", 219.720, 97.200], ["M7", 219.720, 118.800], ["M7", 219.720, 140.400], ["M7", 219.720, 162.000], ["M7", 219.720, 183.600], ["M7", 219.720, 205.200], ["M7", 219.720, 226.800], ["M7", 219.720, 248.400], ["M7", 219.720, 270.000], ["M7", 219.720, 291.600], ["M7", 230.520, 10.800], ["M7", 230.520, 32.400], ["M7", 230.520, 54.000], ["M7", 230.520, 75.600], ["M7", 230.520, 97.200], ["M7", 230.520, 118.800], ["M7", 230.520, 140.400], ["M7", 230.520, 162.000], ["M7", 230.520, 183.600], ["M7", 230.520, 205.200], ["M7", 230.520, 226.800], ["M7", 230.520, 248.400], ["M7", 230.520, 270.000], ["M7", 230.520, 291.600], ["M7", 241.320, 10.800], ["M7", 241.320, 32.400], ["M7", 241.320, 54.000], ["M7", 241.320, 75.600], ["M7", 241.320, 97.200], ["M7", 241.320, 118.800], ["M7", 241.320, 140.400], ["M7", 241.320, 162.000], ["M7", 241.320, 183.600], ["M7", 241.320, 205.200], ["M7", 241.320, 226.800], ["M7", 241.320, 248.400], ["M7", 241.320, 270.000], ["M7", 241.320, 291.600], ["M7", 252.120, 10.800], ["M7", 252.120, 32.400], ["M7", 252.120, 54.000], ["M7", 252.120, 75.600], ["M7", 252.120, 97.200], ["M7", 252.120, 118.800], ["M7", 252.120, 140.400], ["M7", 252.120, 162.000], ["M7", 252.120, 183.600], ["M7", 252.120, 205.200], ["M7", 252.120, 226.800], ["M7", 252.120, 248.400], ["M7", 252.120, 270.000], ["M7", 252.120, 291.600], ["M7", 262.920, 10.800], ["M7", 262.920, 32.400], ["M7", 262.920, 54.000], ["M7", 262.920, 75.600], ["M7", 262.920, 97.200], ["M7", 262.920, 118.800], ["M7", 262.920, 140.400], ["M7", 262.920, 162.000], ["M7", 262.920, 183.600], ["M7", 262.920, 205.200], ["M7", 262.920, 226.800], ["M7", 262.920, 248.400], ["M7", 262.920, 270.000], ["M7", 262.920, 291.600], ["M7", 273.720, 10.800], ["M7", 273.720, 32.400], ["M7", 273.720, 54.000], ["M7", 273.720, 75.600], ["M7", 273.720, 97.200], ["M7", 273.720, 118.800], ["M7", 273.720, 140.400], ["M7", 273.720, 162.000], ["M7", 273.720, 183.600], ["M7", 273.720, 205.200], ["M7", 273.720, 226.800], ["M7", 273.720, 248.400], ["M7", 273.720, 270.000], ["M7", 273.720, 291.600], ["M7", 284.520, 10.800], ["M7", 284.520, 32.400], ["M7", 284.520, 54.000], ["M7", 284.520, 75.600], ["M7", 284.520, 97.200], ["M7", 284.520, 118.800], ["M7", 284.520, 140.400], ["M7", 284.520, 162.000], ["M7", 284.520, 183.600], ["M7", 284.520, 205.200], ["M7", 284.520, 226.800], ["M7", 284.520, 248.400], ["M7", 284.520, 270.000], ["M7", 284.520, 291.600], ["M7", 295.320, 10.800], ["M7", 295.320, 32.400], ["M7", 295.320, 54.000], ["M7", 295.320, 75.600], ["M7", 295.320, 97.200], ["M7", 295.320, 118.800], ["M7", 295.320, 140.400], ["M7", 295.320, 162.000], ["M7", 295.320, 183.600], ["M7", 295.320, 205.200], ["M7", 295.320, 226.800], ["M7", 295.320, 248.400], ["M7", 295.320, 270.000], ["M7", 295.320, 291.600], ["M7", 306.120, 10.800], ["M7", 306.120, 32.400], ["M7", 306.120, 54.000], ["M7", 306.120, 75.600], ["M7", 306.120, 97.200], ["M7", 306.120, 118.800], ["M7", 306.120, 140.400], ["M7", 306.120, 162.000], ["M7", 306.120, 183.600], ["M7", 306.120, 205.200], ["M7", 306.120, 226.800], ["M7", 306.120, 248.400], ["M7", 306.120, 270.000], ["M7", 306.120, 291.600], ["M7", 316.920, 10.800], ["M7", 316.920, 32.400], ["M7", 316.920, 54.000], ["M7", 316.920, 75.600], ["M7", 316.920, 97.200], ["M7", 316.920, 118.800], ["M7", 316.920, 140.400], ["M7", 316.920, 162.000], ["M7", 316.920, 183.600], ["M7", 316.920, 205.200], ["M7", 316.920, 226.800], ["M7", 316.920, 248.400], ["M7", 316.920, 270.000], ["M7", 316.920, 291.600], ["M7", 327.720, 10.800], ["M7", 327.720, 32.400], ["M7", 327.720, 54.000], ["M7", 327.720, 75.600], ["M7", 327.720, 97.200], ["M7", 327.720, 118.800], ["M7", 327.720, 140.400], ["M7", 327.720, 162.000], ["M7", 327.720, 183.600], ["M7", 327.720, 205.200], ["M7", 327.720, 226.800], ["M7", 327.720, 248.400], ["M7", 327.720, 270.000], ["M7", 327.720, 291.600], ["M7", 338.520, 10.800], ["M7", 338.520, 32.400], ["M7", 338.520, 54.000], ["M7", 338.520, 75.600], ["M7", 338.520, 97.200], ["M7", 338.520, 118.800], ["M7", 338.520, 140.400], ["M7", 338.520, 162.000], ["M7", 338.520, 183.600], ["M7", 338.520, 205.200], ["M7", 338.520, 226.800], ["M7", 338.520, 248.400], ["M7", 338.520, 270.000], ["M7", 338.520, 291.600], ["M7", 349.320, 10.800], ["M7", 349.320, 32.400], ["M7", 349.320, 54.000], ["M7", 349.320, 75.600], ["M7", 349.320, 97.200], ["M7", 360.120, 10.800], ["M7", 360.120, 32.400], ["M7", 360.120, 54.000], ["M7", 360.120, 75.600], ["M7", 360.120, 97.200], ["M7", 370.920, 10.800], ["M7", 370.920, 32.400], ["M7", 370.920, 54.000], ["M7", 370.920, 75.600], ["M7", 370.920, 97.200], ["M7", 381.720, 10.800], ["M7", 381.720, 32.400], ["M7", 381.720, 54.000], ["M7", 381.720, 75.600], ["M7", 381.720, 97.200], ["M7", 392.520, 10.800], ["M7", 392.520, 32.400], ["M7", 392.520, 54.000], ["M7", 392.520, 75.600], ["M7", 392.520, 97.200], ["M7", 403.320, 10.800], ["M7", 403.320, 32.400], ["M7", 403.320, 54.000], ["M7", 403.320, 75.600], ["M7", 403.320, 97.200], ["M7", 414.120, 10.800], ["M7", 414.120, 32.400], ["M7", 414.120, 54.000], ["M7", 414.120, 75.600], ["M7", 414.120, 97.200], ["M7", 424.920, 10.800], ["M7", 424.920, 32.400], ["M7", 424.920, 54.000], ["M7", 424.920, 75.600], ["M7", 424.920, 97.200], ["M7", 435.720, 10.800], ["M7", 435.720, 32.400], ["M7", 435.720, 54.000], ["M7", 435.720, 75.600], ["M7", 435.720, 97.200], ["M7", 446.520, 10.800], ["M7", 446.520, 32.400], ["M7", 446.520, 54.000], ["M7", 446.520, 75.600], ["M7", 446.520, 97.200], ["M7", 457.320, 10.800], ["M7", 457.320, 32.400], ["M7", 457.320, 54.000], ["M7", 457.320, 75.600], ["M7", 457.320, 97.200], ["M7", 468.120, 10.800], ["M7", 468.120, 32.400], ["M7", 468.120, 54.000], ["M7", 468.120, 75.600], ["M7", 468.120, 97.200], ["M7", 478.920, 10.800], ["M7", 478.920, 32.400], ["M7", 478.920, 54.000], ["M7", 478.920, 75.600], ["M7", 478.920, 97.200], ["M7", 489.720, 10.800], ["M7", 489.720, 32.400], ["M7", 489.720, 54.000], ["M7", 489.720, 75.600], ["M7", 489.720, 97.200], ["M7", 500.520, 10.800], ["M7", 500.520, 32.400], ["M7", 500.520, 54.000], ["M7", 500.520, 75.600], ["M7", 500.520, 97.200], ["M7", 511.320, 10.800], ["M7", 511.320, 32.400], ["M7", 511.320, 54.000], ["M7", 511.320, 75.600], ["M7", 511.320, 97.200], ["M7", 522.120, 10.800], ["M7", 522.120, 32.400], ["M7", 522.120, 54.000], ["M7", 522.120, 75.600], ["M7", 522.120, 97.200], ["M7", 532.920, 10.800], ["M7", 532.920, 32.400], ["M7", 532.920, 54.000], ["M7", 532.920, 75.600], ["M7", 532.920, 97.200], ["M7", 543.720, 10.800], ["M7", 543.720, 32.400], ["M7", 543.720, 54.000], ["M7", 543.720, 75.600], ["M7", 543.720, 97.200], ["M7", 554.520, 10.800], ["M7", 554.520, 32.400], ["M7", 554.520, 54.000], ["M7", 554.520, 75.600], ["M7", 554.520, 97.200], ["M7", 565.320, 10.800], ["M7", 565.320, 32.400], ["M7", 565.320, 54.000], ["M7", 565.320, 75.600], ["M7", 565.320, 97.200], ["M7", 576.120, 10.800], ["M7", 576.120, 32.400], ["M7", 576.120, 54.000], ["M7", 576.120, 75.600], ["M7", 576.120, 97.200], ["M7", 586.920, 10.800], ["M7", 586.920, 32.400], ["M7", 586.920, 54.000], ["M7", 586.920, 75.600], ["M7", 586.920, 97.200], ["M7", 597.720, 10.800], ["M7", 597.720, 32.400], ["M7", 597.720, 54.000], ["M7", 597.720, 75.600], ["M7", 597.720, 97.200], ["M7", 608.520, 10.800], ["M7", 608.520, 32.400], ["M7", 608.520, 54.000], ["M7", 608.520, 75.600], ["M7", 608.520, 97.200], ["M7", 619.320, 10.800], ["M7", 619.320, 32.400], ["M7", 619.320, 54.000], ["M7", 619.320, 75.600], ["M7", 619.320, 97.200], ["M7", 630.120, 10.800], ["M7", 630.120, 32.400], ["M7", 630.120, 54.000], ["M7", 630.120, 75.600], ["M7", 630.120, 97.200], ["M7", 640.920, 10.800], ["M7", 640.920, 32.400], ["M7", 640.920, 54.000], ["M7", 640.920, 75.600], ["M7", 640.920, 97.200], ["M7", 651.720, 10.800], ["M7", 651.720, 32.400], ["M7", 651.720, 54.000], ["M7", 651.720, 75.600], ["M7", 651.720, 97.200], ["M7", 662.520, 10.800], ["M7", 662.520, 32.400], ["M7", 662.520, 54.000], ["M7", 662.520, 75.600], ["M7", 662.520, 97.200], ["M7", 673.320, 10.800], ["M7", 673.320, 32.400], ["M7", 673.320, 54.000], ["M7", 673.320, 75.600], ["M7", 673.320, 97.200]]
sources.VSS = [["M7", 3.080, 21.600], ["M7", 3.080, 43.200], ["M7", 3.080, 64.800], ["M7", 3.080, 86.400], ["M7", 3.080, 108.000], ["M7", 3.080, 129.600], ["M7", 3.080, 151.200], ["M7", 3.080, 172.800], ["M7", 3.080, 194.400], ["M7", 3.080, 216.000], ["M7", 3.080, 237.600], ["M7", 3.080, 259.200], ["M7", 3.080, 280.800], ["M7", 3.080, 302.400], ["M7", 13.880, 21.600], ["M7", 13.880, 43.200], ["M7", 13.880, 64.800], ["M7", 13.880, 86.400], ["M7", 13.880, 108.000], ["M7", 13.880, 129.600], ["M7", 13.880, 151.200], ["M7", 13.880, 172.800], ["M7", 13.880, 194.400], ["M7", 13.880, 216.000], ["M7", 13.880, 237.600], ["M7", 13.880, 259.200], ["M7", 13.880, 280.800], ["M7", 13.880, 302.400], ["M7", 24.680, 21.600], ["M7", 24.680, 43.200], ["M7", 24.680, 64.800], ["M7", 24.680, 86.400], ["M7", 24.680, 108.000], ["M7", 24.680, 129.600], ["M7", 24.680, 151.200], ["M7", 24.680, 172.800], ["M7", 24.680, 194.400], ["M7", 24.680, 216.000], ["M7", 24.680, 237.600], ["M7", 24.680, 259.200], ["M7", 24.680, 280.800], ["M7", 24.680, 302.400], ["M7", 35.480, 21.600], ["M7", 35.480, 43.200], ["M7", 35.480, 64.800], ["M7", 35.480, 86.400], ["M7", 35.480, 108.000], ["M7", 35.480, 129.600], ["M7", 35.480, 151.200], ["M7", 35.480, 172.800], ["M7", 35.480, 194.400], ["M7", 35.480, 216.000], ["M7", 35.480, 237.600], ["M7", 35.480, 259.200], ["M7", 35.480, 280.800], ["M7", 35.480, 302.400], ["M7", 46.280, 21.600], ["M7", 46.280, 43.200], ["M7", 46.280, 64.800], ["M7", 46.280, 86.400], ["M7", 46.280, 108.000], ["M7", 46.280, 129.600], ["M7", 46.280, 151.200], ["M7", 46.280, 172.800], ["M7", 46.280, 194.400], ["M7", 46.280, 216.000], ["M7", 46.280, 237.600], ["M7", 46.280, 259.200], ["M7", 46.280, 280.800], ["M7", 46.280, 302.400], ["M7", 57.080, 21.600], ["M7", 57.080, 43.200], ["M7", 57.080, 64.800], ["M7", 57.080, 86.400], ["M7", 57.080, 108.000], ["M7", 57.080, 129.600], ["M7", 57.080, 151.200], ["M7", 57.080, 172.800], ["M7", 57.080, 194.400], ["M7", 57.080, 216.000], ["M7", 57.080, 237.600], ["M7", 57.080, 259.200], ["M7", 57.080, 280.800], ["M7", 57.080, 302.400], ["M7", 67.880, 21.600], ["M7", 67.880, 43.200], ["M7", 67.880, 64.800], ["M7", 67.880, 86.400], ["M7", 67.880, 108.000], ["M7", 67.880, 129.600], ["M7", 67.880, 151.200], ["M7", 67.880, 172.800], ["M7", 67.880, 194.400], ["M7", 67.880, 216.000], ["M7", 67.880, 237.600], ["M7", 67.880, 259.200], ["M7", 67.880, 280.800], ["M7", 67.880, 302.400], ["M7", 78.680, 21.600], ["M7", 78.680, 43.200], ["M7", 78.680, 64.800], ["M7", 78.680, 86.400], ["M7", 78.680, 108.000], ["M7", 78.680, 129.600], ["M7", 78.680, 151.200], ["M7", 78.680, 172.800], ["M7", 78.680, 194.400], ["M7", 78.680, 216.000], ["M7", 78.680, 237.600], ["M7", 78.680, 259.200], ["M7", 78.680, 280.800], ["M7", 78.680, 302.400], ["M7", 89.480, 21.600], ["M7", 89.480, 43.200], ["M7", 89.480, 64.800], ["M7", 89.480, 86.400], ["M7", 89.480, 108.000], ["M7", 89.480, 129.600], ["M7", 89.480, 151.200], ["M7", 89.480, 172.800], ["M7", 89.480, 194.400], ["M7", 89.480, 216.000], ["M7", 89.480, 237.600], ["M7", 89.480, 259.200], ["M7", 89.480, 280.800], ["M7", 89.480, 302.400], ["M7", 100.280, 21.600], ["M7", 100.280, 43.200], ["M7", 100.280, 64.800], ["M7", 100.280, 86.400], ["M7", 100.280, 108.000], ["M7", 100.280, 129.600], ["M7", 100.280, 151.200], ["M7", 100.280, 172.800], ["M7", 100.280, 194.400], ["M7", 100.280, 216.000], ["M7", 100.280, 237.600], ["M7", 100.280, 259.200], ["M7", 100.280, 280.800], ["M7", 100.280, 302.400], ["M7", 111.080, 21.600], ["M7", 111.080, 43.200], ["M7", 111.080, 64.800], ["M7", 111.080, 86.400], ["M7", 111.080, 108.000], ["M7", 111.080, 129.600], ["M7", 111.080, 151.200], ["M7", 111.080, 172.800], ["M7", 111.080, 194.400], ["M7", 111.080, 216.000], ["M7", 111.080, 237.600], ["M7", 111.080, 259.200], ["M7", 111.080, 280.800], ["M7", 111.080, 302.400], ["M7", 121.880, 21.600], ["M7", 121.880, 43.200], ["M7", 121.880, 64.800], ["M7", 121.880, 86.400], ["M7", 121.880, 108.000], ["M7", 121.880, 129.600], ["M7", 121.880, 151.200], ["M7", 121.880, 172.800], ["M7", 121.880, 194.400], ["M7", 121.880, 216.000], ["M7", 121.880, 237.600], ["M7", 121.880, 259.200], ["M7", 121.880, 280.800], ["M7", 121.880, 302.400], ["M7", 132.680, 21.600], ["M7", 132.680, 43.200], ["M7", 132.680, 64.800], ["M7", 132.680, 86.400], ["M7", 132.680, 108.000], ["M7", 132.680, 129.600], ["M7", 132.680, 151.200], ["M7", 132.680, 172.800], ["M7", 132.680, 194.400], ["M7", 132.680, 216.000], ["M7", 132.680, 237.600], ["M7", 132.680, 259.200], ["M7", 132.680, 280.800], ["M7", 132.680, 302.400], ["M7", 143.480, 21.600], ["M7", 143.480, 43.200], ["M7", 143.480, 64.800], ["M7", 143.480, 86.400], ["M7", 143.480, 108.000], ["M7", 143.480, 129.600], ["M7", 143.480, 151.200], ["M7", 143.480, 172.800], ["M7", 143.480, 194.400], ["M7", 143.480, 216.000], ["M7", 143.480, 237.600], ["M7", 143.480, 259.200], ["M7", 143.480, 280.800], ["M7", 143.480, 302.400], ["M7", 154.280, 21.600], ["M7", 154.280, 43.200], ["M7", 154.280, 64.800], ["M7", 154.280, 86.400], ["M7", 154.280, 108.000], ["M7", 154.280, 129.600], ["M7", 154.280, 151.200], ["M7", 154.280, 172.800], ["M7", 154.280, 194.400], ["M7", 154.280, 216.000], ["M7", 154.280, 237.600], ["M7", 154.280, 259.200], ["M7", 154.280, 280.800], ["M7", 154.280, 302.400], ["M7", 165.080, 21.600], ["M7", 165.080, 43.200], ["M7", 165.080, 64.800], ["M7", 165.080, 86.400], ["M7", 165.080, 108.000], ["M7", 165.080, 129.600], ["M7", 165.080, 151.200], ["M7", 165.080, 172.800], ["M7", 165.080, 194.400], ["M7", 165.080, 216.000], ["M7", 165.080, 237.600], ["M7", 165.080, 259.200], ["M7", 165.080, 280.800], ["M7", 165.080, 302.400], ["M7", 175.880, 21.600], ["M7", 175.880, 43.200], ["M7", 175.880, 64.800], ["M7", 175.880, 86.400], ["M7", 175.880, 108.000], ["M7", 175.880, 129.600], ["M7", 175.880, 151.200], ["M7", 175.880, 172.800], ["M7", 175.880, 194.400], ["M7", 175.880, 216.000], ["M7", 175.880, 237.600], ["M7", 175.880, 259.200], ["M7", 175.880, 280.800], ["M7", 175.880, 302.400], ["M7", 186.680, 21.600], ["M7", 186.680, 43.200], ["M7", 186.680, 64.800], ["M7", 186.680, 86.400], ["M7", 186.680, 108.000], ["M7", 186.680, 129.600], ["M7", 186.680, 151.200], ["M7", 186.680, 172.800], ["M7", 186.680, 194.400], ["M7", 186.680, 216.000], ["M7", 186.680, 237.600], ["M7", 186.680, 259.200], ["M7", 186.680, 280.800], ["M7", 186.680, 302.400], ["M7", 197.480, 21.600], ["M7", 197.480, 43.200], ["M7", 197.480, 64.800], ["M7", 197.480, 86.400], ["M7", 197.480, 108.000], ["M7", 197.480, 129.600], ["M7", 197.480, 151.200], ["M7", 197.480, 172.800], ["M7", 197.480, 194.400], ["M7", 197.480, 216.000], ["M7", 197.480, 237.600], ["M7", 197.480, 259.200], ["M7", 197.480, 280.800], ["M7", 197.480, 302.400], ["M7", 208.280, 21.600], ["M7", 208.280, 43.200], ["M7", 208.280, 64.800], ["M7", 208.280, 86.400], ["M7", 208.280, 108.000], ["M7", 208.280, 129.600], ["M7", 208.280, 151.200], ["M7", 208.280, 172.800], ["M7", 208.280, 194.400], ["M7", 208.280, 216.000], ["M7", 208.280, 237.600], ["M7", 208.280, 259.200], ["M7", 208.280, 280.800], ["M7", 208.280, 302.400], ["M7", 219.080, 21.600], ["M7", 219.080, 43.200], ["M7", 219.080, 64.800], ["M7", 219.080, 86.400], ["M7", 219.080, 108.000], ["M7", 219.080, 129.600], ["M7", 219.080, 151.200], ["M7", 219.080, 172.800], ["M7", 219.080, 194.400], ["M7", 219.080, 216.000], ["M7", 219.080, 237.600], ["M7", 219.080, 259.200], ["M7", 219.080, 280.800], ["M7", 219.080, 302.400], ["M7", 229.880, 21.600], ["M7", 229.880, 43.200], ["M7", 229.880, 64.800], ["M7", 229.880, 86.400], ["M7", 229.880, 108.000], ["M7", 229.880, 129.600], ["M7", 229.880, 151.200], ["M7", 229.880, 172.800], ["M7", 229.880, 194.400], ["M7", 229.880, 216.000], ["M7", 229.880, 237.600], ["M7", 229.880, 259.200], ["M7", 229.880, 280.800], ["M7", 229.880, 302.400], ["M7", 240.680, 21.600], ["M7", 240.680, 43.200], ["M7", 240.680, 64.800], ["M7", 240.680, 86.400], ["M7", 240.680, 108.000], ["M7", 240.680, 129.600], ["M7", 240.680, 151.200], ["M7", 240.680, 172.800], ["M7", 240.680, 194.400], ["M7", 240.680, 216.000], ["M7", 240.680, 237.600], ["M7", 240.680, 259.200], ["M7", 240.680, 280.800], ["M7", 240.680, 302.400], ["M7", 251.480, 21.600], ["M7", 251.480, 43.200], ["M7", 251.480, 64.800], ["M7", 251.480, 86.400], ["M7", 251.480, 108.000], ["M7", 251.480, 129.600], ["M7", 251.480, 151.200], ["M7", 251.480, 172.800], ["M7", 251.480, 194.400], ["M7", 251.480, 216.000], ["M7", 251.480, 237.600], ["M7", 251.480, 259.200], ["M7", 251.480, 280.800], ["M7", 251.480, 302.400], ["M7", 262.280, 21.600], ["M7", 262.280, 43.200], ["M7", 262.280, 64.800], ["M7", 262.280, 86.400], ["M7", 262.280, 108.000], ["M7", 262.280, 129.600], ["M7", 262.280, 151.200], ["M7", 262.280, 172.800], ["M7", 262.280, 194.400], ["M7", 262.280, 216.000], ["M7", 262.280, 237.600], ["M7", 262.280, 259.200], ["M7", 262.280, 280.800], ["M7", 262.280, 302.400], ["M7", 273.080, 21.600], ["M7", 273.080, 43.200], ["M7", 273.080, 64.800], ["M7", 273.080, 86.400], ["M7", 273.080, 108.000], ["M7", 273.080, 129.600], ["M7", 273.080, 151.200], ["M7", 273.080, 172.800], ["M7", 273.080, 194.400], ["M7", 273.080, 216.000], ["M7", 273.080, 237.600], ["M7", 273.080, 259.200], ["M7", 273.080, 280.800], ["M7", 273.080, 302.400], ["M7", 283.880, 21.600], ["M7", 283.880, 43.200], ["M7", 283.880, 64.800], ["M7", 283.880, 86.400], ["M7", 283.880, 108.000], ["M7", 283.880, 129.600], ["M7", 283.880, 151.200], ["M7", 283.880, 172.800], ["M7", 283.880, 194.400], ["M7", 283.880, 216.000], ["M7", 283.880, 237.600], ["M7", 283.880, 259.200], ["M7", 283.880, 280.800], ["M7", 283.880, 302.400], ["M7", 294.680, 21.600], ["M7", 294.680, 43.200], ["M7", 294.680, 64.800], ["M7", 294.680, 86.400], ["M7", 294.680, 108.000], ["M7", 294.680, 129.600], ["M7", 294.680, 151.200], ["M7", 294.680, 172.800], ["M7", 294.680, 194.400], ["M7", 294.680, 216.000], ["M7", 294.680, 237.600], ["M7", 294.680, 259.200], ["M7", 294.680, 280.800], ["M7", 294.680, 302.400], ["M7", 305.480, 21.600], ["M7", 305.480, 43.200], ["M7", 305.480, 64.800], ["M7", 305.480, 86.400], ["M7", 305.480, 108.000], ["M7", 305.480, 129.600], ["M7", 305.480, 151.200], ["M7", 305.480, 172.800], ["M7", 305.480, 194.400], ["M7", 305.480, 216.000], ["M7", 305.480, 237.600], ["M7", 305.480, 259.200], ["M7", 305.480, 280.800], ["M7", 305.480, 302.400], ["M7", 316.280, 21.600], ["M7", 316.280, 43.200], ["M7", 316.280, 64.800], ["M7", 316.280, 86.400], ["M7", 316.280, 108.000], ["M7", 316.280, 129.600], ["M7", 316.280, 151.200], ["M7", 316.280, 172.800], ["M7", 316.280, 194.400], ["M7", 316.280, 216.000], ["M7", 316.280, 237.600], ["M7", 316.280, 259.200], ["M7", 316.280, 280.800], ["M7", 316.280, 302.400], ["M7", 327.080, 21.600], ["M7", 327.080, 43.200], ["M7", 327.080, 64.800], ["M7", 327.080, 86.400], ["M7", 327.080, 108.000], ["M7", 327.080, 129.600], ["M7", 327.080, 151.200], ["M7", 327.080, 172.800], ["M7", 327.080, 194.400], ["M7", 327.080, 216.000], ["M7", 327.080, 237.600], ["M7", 327.080, 259.200], ["M7", 327.080, 280.800], ["M7", 327.080, 302.400], ["M7", 337.880, 21.600], ["M7", 337.880, 43.200], ["M7", 337.880, 64.800], ["M7", 337.880, 86.400], ["M7", 337.880, 108.000], ["M7", 337.880, 129.600], ["M7", 337.880, 151.200], ["M7", 337.880, 172.800], ["M7", 337.880, 194.400], ["M7", 337.880, 216.000], ["M7", 337.880, 237.600], ["M7", 337.880, 259.200], ["M7", 337.880, 280.800], ["M7", 337.880, 302.400], ["M7", 348.680, 21.600], ["M7", 348.680, 43.200], ["M7", 348.680, 64.800], ["M7", 348.680, 86.400], ["M7", 359.480, 21.600], ["M7", 359.480, 43.200], ["M7", 359.480, 64.800], ["M7", 359.480, 86.400], ["M7", 370.280, 21.600], ["M7", 370.280, 43.200], ["M7", 370.280, 64.800], ["M7", 370.280, 86.400], ["M7", 381.080, 21.600], ["M7", 381.080, 43.200], ["M7", 381.080, 64.800], ["M7", 381.080, 86.400], ["M7", 391.880, 21.600], ["M7", 391.880, 43.200], ["M7", 391.880, 64.800], ["M7", 391.880, 86.400], ["M7", 402.680, 21.600], ["M7", 402.680, 43.200], ["M7", 402.680, 64.800], ["M7", 402.680, 86.400], ["M7", 413.480, 21.600], ["M7", 413.480, 43.200], ["M7", 413.480, 64.800], ["M7", 413.480, 86.400], ["M7", 424.280, 21.600], ["M7", 424.280, 43.200], ["M7", 424.280, 64.800], ["M7", 424.280, 86.400], ["M7", 435.080, 21.600], ["M7", 435.080, 43.200], ["M7", 435.080, 64.800], ["M7", 435.080, 86.400], ["M7", 445.880, 21.600], ["M7", 445.880, 43.200], ["M7", 445.880, 64.800], ["M7", 445.880, 86.400], ["M7", 456.680, 21.600], ["M7", 456.680, 43.200], ["M7", 456.680, 64.800], ["M7", 456.680, 86.400], ["M7", 467.480, 21.600], ["M7", 467.480, 43.200], ["M7", 467.480, 64.800], ["M7", 467.480, 86.400], ["M7", 478.280, 21.600], ["M7", 478.280, 43.200], ["M7", 478.280, 64.800], ["M7", 478.280, 86.400], ["M7", 489.080, 21.600], ["M7", 489.080, 43.200], ["M7", 489.080, 64.800], ["M7", 489.080, 86.400], ["M7", 499.880, 21.600], ["M7", 499.880, 43.200], ["M7", 499.880, 64.800], ["M7", 499.880, 86.400], ["M7", 510.680, 21.600], ["M7", 510.680, 43.200], ["M7", 510.680, 64.800], ["M7", 510.680, 86.400], ["M7", 521.480, 21.600], ["M7", 521.480, 43.200], ["M7", 521.480, 64.800], ["M7", 521.480, 86.400], ["M7", 532.280, 21.600], ["M7", 532.280, 43.200], ["M7", 532.280, 64.800], ["M7", 532.280, 86.400], ["M7", 543.080, 21.600], ["M7", 543.080, 43.200], ["M7", 543.080, 64.800], ["M7", 543.080, 86.400], ["M7", 553.880, 21.600], ["M7", 553.880, 43.200], ["M7", 553.880, 64.800], ["M7", 553.880, 86.400], ["M7", 564.680, 21.600], ["M7", 564.680, 43.200], ["M7", 564.680, 64.800], ["M7", 564.680, 86.400], ["M7", 575.480, 21.600], ["M7", 575.480, 43.200], ["M7", 575.480, 64.800], ["M7", 575.480, 86.400], ["M7", 586.280, 21.600], ["M7", 586.280, 43.200], ["M7", 586.280, 64.800], ["M7", 586.280, 86.400], ["M7", 597.080, 21.600], ["M7", 597.080, 43.200], ["M7", 597.080, 64.800], ["M7", 597.080, 86.400], ["M7", 607.880, 21.600], ["M7", 607.880, 43.200], ["M7", 607.880, 64.800], ["M7", 607.880, 86.400], ["M7", 618.680, 21.600], ["M7", 618.680, 43.200], ["M7", 618.680, 64.800], ["M7", 618.680, 86.400], ["M7", 629.480, 21.600], ["M7", 629.480, 43.200], ["M7", 629.480, 64.800], ["M7", 629.480, 86.400], ["M7", 640.280, 21.600], ["M7", 640.280, 43.200], ["M7", 640.280, 64.800], ["M7", 640.280, 86.400], ["M7", 651.080, 21.600], ["M7", 651.080, 43.200], ["M7", 651.080, 64.800], ["M7", 651.080, 86.400], ["M7", 661.880, 21.600], ["M7", 661.880, 43.200], ["M7", 661.880, 64.800], ["M7", 661.880, 86.400], ["M7", 672.680, 21.600], ["M7", 672.680, 43.200], ["M7", 672.680, 64.800], ["M7", 672.680, 86.400]]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan flip-flops after the floorplan and stitched after global placement"

# scan ports: a tenth of the period each way in func, because the route from
# the left edge to the far lanes takes most of it; half the period in shift
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.08889, 0.08889]

[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[4]", "scan_in[5]", "scan_in[8]", "scan_in[9]", "scan_in[12]", "scan_in[13]", "scan_in[16]", "scan_in[17]", "scan_in[20]", "scan_in[21]", "scan_in[24]", "scan_in[25]", "scan_in[28]", "scan_in[29]", "scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_in[36]", "scan_out[0]", "scan_out[1]", "scan_out[4]", "scan_out[5]", "scan_out[8]", "scan_out[9]", "scan_out[12]", "scan_out[13]", "scan_out[16]", "scan_out[17]", "scan_out[20]", "scan_out[21]", "scan_out[24]", "scan_out[25]", "scan_out[28]", "scan_out[29]", "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]", "scan_out[36]"]
modes = ["func"]
input_ns = [0.08889, 0.08889]
output_ns = [0.08889, 0.08889]

[[timing.port]]
name = ["scan_in[2]", "scan_in[3]", "scan_in[6]", "scan_in[7]", "scan_in[10]", "scan_in[11]", "scan_in[14]", "scan_in[15]", "scan_in[18]", "scan_in[19]", "scan_in[22]", "scan_in[23]", "scan_in[26]", "scan_in[27]", "scan_in[30]", "scan_in[31]", "scan_out[2]", "scan_out[3]", "scan_out[6]", "scan_out[7]", "scan_out[10]", "scan_out[11]", "scan_out[14]", "scan_out[15]", "scan_out[18]", "scan_out[19]", "scan_out[22]", "scan_out[23]", "scan_out[26]", "scan_out[27]", "scan_out[30]", "scan_out[31]"]
modes = ["func"]
input_ns = [0.16667, 0.16667]
output_ns = [0.16667, 0.16667]

[[timing.port]]
name = ["scan_in[37]", "scan_out[37]"]
modes = ["func"]
input_ns = [5.0, 5.0]
output_ns = [5.0, 5.0]

# the registered ready of the AXI4-Stream input
[[timing.port]]
name = "axis_tready"
modes = ["func"]
output_ns = [0.4, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 5.0]
output_ns = [5.0, 5.0]

# structure
[[allow]]
what = "unread_input"
names = ["apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]"]
reason = "APB protection attributes are accepted and ignored: every register answers every access type"

# clock-domain crossings of the top's own logic; those inside a lane are
# judged at the lane's own sign-off
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
reason = "request and acknowledge of the four-phase APB bridge, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_addr", "u_apb.request_wdata", "u_apb.request_strobe_ok"]
to = ["u_apb.bus_write", "u_apb.bus_addr", "u_apb.bus_wdata", "u_apb.bus_strobe_ok"]
reason = "APB request fields, held while the request is high and taken in core_clk once the synchronized request shows it"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_rdata", "u_apb.response_error"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "core response, held while the acknowledge is high, through a core reset too, and taken in pclk once the synchronized acknowledge shows it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.reset_meta_reg", "u_reset.u_core_sync.reset_sync_reg"]
reason = "the core reset asserts at any time and is released through reset_ctrl's synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_apb_sync.reset_meta_reg", "u_reset.u_apb_sync.reset_sync_reg"]
reason = "the APB reset asserts at any time and is released through reset_ctrl's synchronizer"

[[crossing]]
scheme = "other"
from = ["rx_rst_n_*", "tx_rst_n_*"]
to = ["g_lane[*].u_lane.rx_rst_n", "g_lane[*].u_lane.tx_rst_n"]
reason = "each lane's PHY resets go straight to the lane, whose reset bridge synchronizes them; the lane's own sign-off checks that structure"

# the spare top against the routed top; fill does not count in placement, so
# the fill that the spares took needs no exception
[frozen]
start = "build/flow/top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# the stage's own targets, a little above what it gave (458 cells added, none
# removed, resized or moved, 92 nets rerouted)
[[goal]]
figure = "cells_added"
max = 480

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 110
