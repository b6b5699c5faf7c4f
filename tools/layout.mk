# ----------------------------------------------------------------------------
# layout.mk    Layout stages by laypnr, pictures and timing by OpenROAD
# ----------------------------------------------------------------------------

# laypnr runs the flow scripts, which keep to OpenROAD's commands. OpenROAD
# itself only draws the pictures, since laypnr draws none and its .odb files
# are read back as DEF.
LAYOUT_TOOL    := laypnr
LAYOUT_THREADS ?= 8
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) --version 2>/dev/null)

# Options of laypnr's own, which the flow scripts pass on where they are set.
# Its tree builder trades skew for slack unless -max_skew bounds it. Left to
# itself it aims at 84 ps at the registers and drives many leaves with buf_8
# and buf_16. An aim of 120 ps leaves most of them buf_4, which costs the
# clock network less power.
export CLOCK_TREE_TOOL_ARGS := -max_skew 0.15 -max_slew 0.12
PICTURE_TOOL   := openroad

# Timing sessions on the routed layout run in OpenROAD's sta, the timer that
# the sign-off runs, because laypnr's delay calculation reads hold at the SRAM
# inputs a few picoseconds below the sign-off's figures.
TIMING_TOOL    := sta

# $(call layout_stage,SCRIPT,INPUT,LOG)
# A Tcl error ends laypnr with a non-zero code, which fails the target.
define layout_stage
	@mkdir -p $(dir $(3))
	@test -n "$(LAYOUT_VERSION)" || { echo "$(LAYOUT_TOOL) is not installed"; exit 1; }
	FLOW_INPUT=$(2) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit $(1) > $(3) 2>&1 \
	    || { grep -v '^read ' $(3) | tail -30; exit 1; }
endef

# $(call layout_picture,SCRIPT,DEF,PNG,LOG)
define layout_picture
	@mkdir -p $(dir $(3)) $(dir $(4))
	FLOW_DEF=$(2) FLOW_PICTURE=$(3) QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_TOOL) -no_splash -exit $(1) > $(4) 2>&1 \
	    || { tail -20 $(4); exit 1; }
endef

# $(call timing_session,SCRIPT,NETLIST,LOG)
define timing_session
	@mkdir -p $(dir $(3))
	FLOW_INPUT=$(2) $(TIMING_TOOL) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit $(1) > $(3) 2>&1 \
	    || { grep -v '^Warning' $(3) | tail -30; exit 1; }
endef

# $(call layout_picture_gui,SCRIPT,DEF,PNG,LOG)
# Highlights need the viewer's window, which is drawn off screen here.
define layout_picture_gui
	@mkdir -p $(dir $(3)) $(dir $(4))
	FLOW_DEF=$(2) FLOW_PICTURE=$(3) QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_TOOL) -gui -no_splash -exit $(1) > $(4) 2>&1 \
	    || { tail -20 $(4); exit 1; }
endef
