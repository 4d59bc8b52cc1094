# Core at 46% start utilization and 1.4:1 (width:height). Cells of the first synthesis and the seven macros
# (4 x 16.72 x 84, 16.72 x 42, 2 x 8.36 x 33.6 um) over the utilization give the core area; its height is rounded up
# to 2.16 um (8 rows, 45 M4 tracks) and its width to 2.16 um too. The margin keeps rows and tracks on the same grid.
# Synthesis of the RTL gave 12,648 um2 with the macros' Liberty area (6,738 um2), so 5,910 um2 of cells;
# 12,792 um2 over 0.46 is 27,809 um2, and the core comes to 200.88 x 142.56 um.
CELL_AREA = 5910
MACRO_AREA = 6882
START_UTILIZATION = 0.46
CORE_ASPECT = 1.4
OUTLINE_STEP = 2.16
export CORE_MARGIN = 2.16
CORE_HEIGHT := $(shell awk 'BEGIN { a = ($(CELL_AREA) + $(MACRO_AREA)) / $(START_UTILIZATION); h = sqrt(a / $(CORE_ASPECT)); s = $(OUTLINE_STEP); printf "%.3f", s * int(h / s + 0.999999) }')
CORE_WIDTH := $(shell awk 'BEGIN { s = $(OUTLINE_STEP); w = $(CORE_ASPECT) * $(CORE_HEIGHT); printf "%.3f", s * int(w / s + 0.999999) }')
DIE_WIDTH := $(shell awk 'BEGIN { printf "%.3f", $(CORE_WIDTH) + 2 * $(CORE_MARGIN) }')
DIE_HEIGHT := $(shell awk 'BEGIN { printf "%.3f", $(CORE_HEIGHT) + 2 * $(CORE_MARGIN) }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(shell awk 'BEGIN { printf "%.3f %.3f", $(CORE_MARGIN) + $(CORE_WIDTH), $(CORE_MARGIN) + $(CORE_HEIGHT) }')
