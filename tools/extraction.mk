# ----------------------------------------------------------------------------
# extraction.mk    Parasitics of the hand-off views by OpenROAD
# ----------------------------------------------------------------------------

# The hand-off SPEF is extracted in OpenROAD from the routed DEF, as in the
# sign-off. laypnr's own extractor, given the same rules and via resistances,
# gave 3.3% more capacitance in total and 7% more on the median net, and the
# timing models came out up to 19 ps optimistic against the sign-off's timing.
EXTRACTION_TOOL := openroad

# $(call extraction_session,SCRIPT,DEF,LOG)
define extraction_session
	@mkdir -p $(dir $(3))
	FLOW_INPUT=$(2) $(EXTRACTION_TOOL) -no_splash -threads $(LAYOUT_THREADS) -exit $(1) > $(3) 2>&1 \
	    || { tail -30 $(3); exit 1; }
endef
