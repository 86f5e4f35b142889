FORMAL_DIR = build/formal
FORMAL_CORE = tests/formal/mutant102
FORMAL_GATE = tests/formal/lane_gate
FORMAL_YOSYS = TMPDIR=/tmp yosys -q
FORMAL_SBY = TMPDIR=/tmp sby -f

.PHONY: formal-mutants formal-mutants-negative

# rvd_demosaic_core as frozen, a patched copy of it renamed rvd_demosaic_core_mutant, the miter
# and its scripts
define formal_core_case
@rm -rf $(FORMAL_DIR)/$(1)
@mkdir -p $(FORMAL_DIR)/$(1)
@cp rtl/rvd_reorder_pkg.sv rtl/rvd_demosaic_pkg.sv rtl/rvd_demosaic_core.sv $(FORMAL_DIR)/$(1)/
@cp $(addprefix $(FORMAL_CORE)/,rvd_demosaic_core_miter.sv demosaic_core.sby equivalence.ys write_cone.txt) $(FORMAL_DIR)/$(1)/
@cd $(FORMAL_DIR)/$(1) && patch --quiet -o patched.sv rvd_demosaic_core.sv $(CURDIR)/$(FORMAL_CORE)/$(2).patch
@sed 's/^module rvd_demosaic_core$$/module rvd_demosaic_core_mutant/' $(FORMAL_DIR)/$(1)/patched.sv \
  > $(FORMAL_DIR)/$(1)/rvd_demosaic_core_mutant.sv
@grep -q '^module rvd_demosaic_core_mutant$$' $(FORMAL_DIR)/$(1)/rvd_demosaic_core_mutant.sv
endef

# a copy of rtl/, patched when a patch is named, and the lane clock-gate check
define formal_gate_case
@rm -rf $(FORMAL_DIR)/$(1)
@mkdir -p $(FORMAL_DIR)/$(1)
@cp -r rtl $(addprefix $(FORMAL_GATE)/,rvd_lane_gate_check.sv icg_box.sv lane_gate.sby) $(FORMAL_DIR)/$(1)/
$(if $(2),@patch --quiet -p1 -d $(FORMAL_DIR)/$(1) < $(FORMAL_GATE)/$(2).patch)
endef

# the equivalence step of the core, with its verdict and time
define formal_equivalence
@start=$$(date +%s); \
if (cd $(FORMAL_DIR)/$(1) && $(FORMAL_YOSYS) -l equivalence.log -s equivalence.ys > /dev/null 2>&1); then \
  verdict=PASS; \
elif grep -q 'unproven \$$equiv cells' $(FORMAL_DIR)/$(1)/equivalence.log; then \
  verdict=FAIL; \
else \
  verdict=ERROR; \
fi; \
echo "formal: $(1) equivalence step $$verdict in $$(( $$(date +%s) - start )) s, log in $(FORMAL_DIR)/$(1)/equivalence.log"; \
[ $$verdict = $(2) ]
endef

# one task of an SBY file: case, file, task (or none), expected verdict, engine
define formal_sby
@start=$$(date +%s); \
(cd $(FORMAL_DIR)/$(1) && $(FORMAL_SBY) $(2).sby $(3) > $(2)$(if $(3),_$(3)).log 2>&1); \
verdict=$$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' $(FORMAL_DIR)/$(1)/$(2)$(if $(3),_$(3)).log | tail -1); \
echo "formal: $(1) $(2)$(if $(3), $(3)) ($(5)) $${verdict:-ERROR} in $$(( $$(date +%s) - start )) s, in $(FORMAL_DIR)/$(1)/$(2)$(if $(3),_$(3))"; \
grep -h -e 'failed assertion' -e 'reached cover' $(FORMAL_DIR)/$(1)/$(2)$(if $(3),_$(3)).log | sed 's/.*summary: */  /' | sort -u; \
[ "$$verdict" = $(4) ]
endef

formal-mutants:
	$(call formal_core_case,mutant102,mutant102)
	$(call formal_equivalence,mutant102,PASS)
	$(call formal_sby,mutant102,demosaic_core,proof,PASS,abc pdr)
	$(call formal_sby,mutant102,demosaic_core,reach,PASS,smtbmc z3 cover)
	$(call formal_gate_case,lane_gate)
	$(call formal_sby,lane_gate,lane_gate,,PASS,abc pdr)

# Each of these must end in a counterexample or an unproven register: a mutant that keeps
# edge_wr_valid out of its reset, mutant 102 under resets of one cycle, mutant 102 compared on
# every port in every cycle, a mutant outside the reach of write5 (delay loses its reset), and
# mutant 15 against the lane clock-gate rule.
formal-mutants-negative:
	$(call formal_core_case,edge_valid_reset,edge_valid_reset)
	$(call formal_equivalence,edge_valid_reset,PASS)
	$(call formal_sby,edge_valid_reset,demosaic_core,proof,FAIL,abc pdr)
	$(call formal_core_case,mutant102_negative,mutant102)
	$(call formal_sby,mutant102_negative,demosaic_core,short_reset,FAIL,abc pdr)
	$(call formal_sby,mutant102_negative,demosaic_core,ports,FAIL,abc pdr)
	$(call formal_core_case,delay_reset,delay_reset)
	$(call formal_equivalence,delay_reset,FAIL)
	$(call formal_gate_case,mutant15,mutant15)
	$(call formal_sby,mutant15,lane_gate,,FAIL,abc pdr)
