# Flow's findings on both levels of the derivative
#
# The flat block's flow check on the tile's and the top's ECO databases,
# with the supplies also traced through the metal: legal placement, fixed
# macros on the grid and apart, every supply pin of every instance on its
# supply net and joined to the grid by metal, every net routed, and no
# violation or open in the router's check, which runs again on the
# database. At each corner, in a session of its own, both modes'
# constraints must read without a warning, with no unconstrained endpoint or
# unclocked register, and no negative setup or hold slack that
# signoff/pending does not list. The top's sessions read the tile's model of
# their corner. Like the derivative's other checks, these read the layout's
# files as they stand and never build them.

BC8_FLOW_CHECK = $(BC8)/checks/flow
BC8_FLOW_BAD = $(BC8)/checks/flow_bad

# Each level's database, design and constraints
FLOW_LEVEL_DB_tile = $(TILE)/eco
FLOW_LEVEL_DB_top = $(TOP)/eco
FLOW_DESIGN_tile = bc_lane_pair
FLOW_DESIGN_top = antshrike_bc8
FLOW_SDC_tile = $(TILE_SDC)
FLOW_SDC_top = $(BC8_SDC)
FLOW_SHIFT_SDC_tile = $(TILE_SHIFT_SDC)
FLOW_SHIFT_SDC_top = $(TOP_SHIFT_SDC)
FLOW_TILE_LIB_top_slow = $(TOP_TILE_LIB_SLOW)
FLOW_TILE_LIB_top_fast = $(TOP_TILE_LIB_FAST)
BC8_FLOW_INPUTS = $(FLOW_LEVEL_DB_tile).odb $(FLOW_LEVEL_DB_top).odb $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST)

# Words: database without .odb, part, level, corner, functional SDC, pending list, log
bc8_flow_check = IN=$(1) OUT=$(basename $(7)) PART=$(2) DESIGN=$(FLOW_DESIGN_$(3)) CORNER=$(4) SDC=$(5) SHIFT_SDC=$(FLOW_SHIFT_SDC_$(3)) PENDING=$(6) \
  $(if $(FLOW_TILE_LIB_$(3)_$(4)),TILE_LIB=$(FLOW_TILE_LIB_$(3)_$(4))) THREADS=$(FLOW_CHECK_THREADS) \
  $(call pin,$(FLOW_CHECK_CPUS)) $(LAYOUT) derivative/checks/flow_checks.tcl > $(7) 2>&1

.PHONY: bc8-flow-check bc8-flow-check-bad

# One session per level and part: the layout, and the timing at each corner
BC8_FLOW_SESSIONS = $(foreach level,tile top,$(foreach part,layout slow fast,$(BC8_FLOW_CHECK)/$(level)_$(part).log))

define bc8_flow_session
$(BC8_FLOW_CHECK)/$(1)_$(2).log:
	$$(call bc8_flow_check,$(FLOW_LEVEL_DB_$(1)),$(if $(filter layout,$(2)),layout,timing),$(1),$(filter-out layout,$(2)),$(FLOW_SDC_$(1)),signoff/pending,$$@) \
	  || { grep "^flow check FAIL" $$@ || tail -5 $$@; exit 1; }
	grep -q "^flow check PASS" $$@
endef
$(foreach level,tile top,$(foreach part,layout slow fast,$(eval $(call bc8_flow_session,$(level),$(part)))))

bc8-flow-check:
	rm -rf $(BC8_FLOW_CHECK)
	$(call bc8_inputs,$(BC8_FLOW_INPUTS),$(BC8_FLOW_CHECK))
	$(MAKE) --no-print-directory -k $(BC8_FLOW_SESSIONS); status=$$?; \
	  grep -h "^flow check" $(BC8_FLOW_SESSIONS); exit $$status

# Failing twin
# At each level: the global-route database (unrouted nets); copies of the
# ECO database with one cell added after the grid either taken off VDD or
# moved half a row north after routing, off its rails and its wires; and the
# functional SDC with a delay on a port that does not exist, without a
# constraint whose loss leaves endpoints unconstrained (the top's bound on
# core_rst_n, the tile's output budget of the two stall outputs), without
# core_clk, with 100 ps of hold uncertainty, and at a 600 ps period. Each
# must fail with its own lines. The 600 ps period passes once a copy of
# signoff/pending lists its setup miss.
BC8_FLOW_BAD_CASES = $(foreach level,tile top,$(addprefix $(BC8_FLOW_BAD)/$(level)_,unrouted.log supply.log moved.log \
  missing_port.log unconstrained.log no_clock.log hold_100.log period_600.log period_600_pending.log))

# Cells added after the grid, by the ECO stage of each level
FLOW_ECO_CELLS_tile = hold_eco_* port_* clock_late*
FLOW_ECO_CELLS_top = port_eco_* clock_lift_* hold*

# Bad functional SDC of each level: the tile's copy reads a copy of its interface
FLOW_UNBOUND_tile = $(BC8_FLOW_BAD)/tile_unconstrained.sdc
FLOW_UNBOUND_top = $(BC8_FLOW_BAD)/top_unconstrained.sdc

$(BC8_FLOW_BAD)/tile_interface.sdc: derivative/constraints/tile_interface.sdc
	grep -v '^set_output_delay .* \$$stall_outputs$$' $< > $@
	test $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -eq 2

$(BC8_FLOW_BAD)/tile_unconstrained.sdc: $(TILE_SDC) $(BC8_FLOW_BAD)/tile_interface.sdc
	sed 's|^source derivative/constraints/tile_interface.sdc$$|source $(BC8_FLOW_BAD)/tile_interface.sdc|' $< > $@
	grep -q '^source $(BC8_FLOW_BAD)/tile_interface.sdc$$' $@

$(BC8_FLOW_BAD)/top_unconstrained.sdc: $(BC8_SDC)
	grep -v '^set_max_delay .* -from \[get_ports core_rst_n\]$$' $< > $@
	test $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -eq 1

define bc8_flow_bad
$(BC8_FLOW_BAD)/$(1)_unrouted.log:
	! $$(call bc8_flow_check,$(dir $(FLOW_LEVEL_DB_$(1)))5_1_global_route,layout,$(1),,,,$$@)
	grep -m 3 "^flow check FAIL $(FLOW_DESIGN_$(1)) net .* is not routed" $$@

$(BC8_FLOW_BAD)/$(1)_%.odb:
	PART=mutant MUTATION=$$* DESIGN=$(FLOW_DESIGN_$(1)) IN=$(FLOW_LEVEL_DB_$(1)) OUT=$(BC8_FLOW_BAD)/$(1)_$$* CELL="$(FLOW_ECO_CELLS_$(1))" \
	  $$(call pin,$$(FLOW_CHECK_CPUS)) $(LAYOUT) derivative/checks/flow_checks.tcl > $(BC8_FLOW_BAD)/$(1)_$$*_copy.log 2>&1 \
	  || { tail -5 $(BC8_FLOW_BAD)/$(1)_$$*_copy.log; exit 1; }
	grep "^flow check: " $(BC8_FLOW_BAD)/$(1)_$$*_copy.log

$(BC8_FLOW_BAD)/$(1)_supply.log: $(BC8_FLOW_BAD)/$(1)_supply.odb
	! $$(call bc8_flow_check,$(BC8_FLOW_BAD)/$(1)_supply,layout,$(1),,,,$$@)
	grep "^flow check FAIL $(FLOW_DESIGN_$(1)) supply pin .*/VDD is not on a power net" $$@

$(BC8_FLOW_BAD)/$(1)_moved.log: $(BC8_FLOW_BAD)/$(1)_moved.odb
	! $$(call bc8_flow_check,$(BC8_FLOW_BAD)/$(1)_moved,layout,$(1),,,,$$@)
	grep "^flow check FAIL $(FLOW_DESIGN_$(1)) supply VDD is not joined by metal" $$@
	grep "^flow check FAIL $(FLOW_DESIGN_$(1)) routing: [1-9][0-9]* router violations" $$@

$(BC8_FLOW_BAD)/$(1)_missing_port.log:
	sed '$$$$a set_input_delay 100 -clock core_clk [get_ports no_such_port]' $(FLOW_SDC_$(1)) > $(BC8_FLOW_BAD)/$(1)_missing_port.sdc
	! $$(call bc8_flow_check,$(FLOW_LEVEL_DB_$(1)),timing,$(1),slow,$(BC8_FLOW_BAD)/$(1)_missing_port.sdc,signoff/pending,$$@)
	grep "^flow check FAIL $(FLOW_DESIGN_$(1)) .*no_such_port" $$@

$(BC8_FLOW_BAD)/$(1)_unconstrained.log: $(FLOW_UNBOUND_$(1))
	! $$(call bc8_flow_check,$(FLOW_LEVEL_DB_$(1)),timing,$(1),slow,$(FLOW_UNBOUND_$(1)),signoff/pending,$$@)
	grep "^flow check FAIL $(FLOW_DESIGN_$(1)) func SS: unconstrained endpoint" $$@

$(BC8_FLOW_BAD)/$(1)_no_clock.log: $(FLOW_SDC_$(1))
	grep -v '^create_clock -name core_clk ' $$< > $(BC8_FLOW_BAD)/$(1)_no_clock.sdc
	! cmp -s $$< $(BC8_FLOW_BAD)/$(1)_no_clock.sdc
	! $$(call bc8_flow_check,$(FLOW_LEVEL_DB_$(1)),timing,$(1),slow,$(BC8_FLOW_BAD)/$(1)_no_clock.sdc,signoff/pending,$$@)
	grep -m 3 "^flow check FAIL $(FLOW_DESIGN_$(1)) func SS: unclocked" $$@

$(BC8_FLOW_BAD)/$(1)_hold_100.log: $(FLOW_SDC_$(1))
	sed 's/^set_clock_uncertainty -hold 8 \[get_clocks core_clk\]$$$$/set_clock_uncertainty -hold 100 [get_clocks core_clk]/' $$< > $(BC8_FLOW_BAD)/$(1)_hold_100.sdc
	! cmp -s $$< $(BC8_FLOW_BAD)/$(1)_hold_100.sdc
	! $$(call bc8_flow_check,$(FLOW_LEVEL_DB_$(1)),timing,$(1),fast,$(BC8_FLOW_BAD)/$(1)_hold_100.sdc,signoff/pending,$$@)
	grep "^flow check FAIL $(FLOW_DESIGN_$(1)) hold/func/FF" $$@

$(BC8_FLOW_BAD)/$(1)_period_600.sdc: $(FLOW_SDC_$(1))
	sed 's/^create_clock -name core_clk -period 909 /create_clock -name core_clk -period 600 /' $$< > $$@
	! cmp -s $$< $$@

$(BC8_FLOW_BAD)/$(1)_period_600.log: $(BC8_FLOW_BAD)/$(1)_period_600.sdc
	! $$(call bc8_flow_check,$(FLOW_LEVEL_DB_$(1)),timing,$(1),slow,$$<,signoff/pending,$$@)
	grep "^flow check FAIL $(FLOW_DESIGN_$(1)) setup/func/SS" $$@

$(BC8_FLOW_BAD)/$(1)_period_600_pending.log: $(BC8_FLOW_BAD)/$(1)_period_600.sdc
	cat signoff/pending > $(BC8_FLOW_BAD)/$(1)_pending
	echo "$(FLOW_DESIGN_$(1)):slack:setup/func/SS  the 600 ps trial" >> $(BC8_FLOW_BAD)/$(1)_pending
	$$(call bc8_flow_check,$(FLOW_LEVEL_DB_$(1)),timing,$(1),slow,$$<,$(BC8_FLOW_BAD)/$(1)_pending,$$@) || { tail -5 $$@; exit 1; }
	grep "^flow check: pending $(FLOW_DESIGN_$(1)):slack:setup/func/SS" $$@
endef
$(foreach level,tile top,$(eval $(call bc8_flow_bad,$(level))))

bc8-flow-check-bad:
	rm -rf $(BC8_FLOW_BAD)
	$(call bc8_inputs,$(BC8_FLOW_INPUTS) $(TILE)/5_1_global_route.odb $(TOP)/5_1_global_route.odb,$(BC8_FLOW_BAD))
	$(MAKE) --no-print-directory -k $(BC8_FLOW_BAD_CASES)
