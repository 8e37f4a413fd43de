# -----------------------------------------------------------------------------
# Makefile  Build entry point of Rangiora-PRX
# -----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -e -o pipefail -c

include tools/tools.mk

.PHONY: synth
synth: synth-part synth-top

# =============================================================================
# Inputs
# =============================================================================
PART_FILES ?= rtl/part/files.f
TOP_FILES  ?= rtl/top/files.f

# Partition views from layout, read by the top's synthesis once they exist
PART_VIEW_LIB ?= build/prx_part/place/prx_part_slow.lib
PART_VIEW_LEF ?= build/prx_part/place/prx_part.lef

# Sources named by file lists, one a line, with // or # comments
list_files = $(shell sed -e 's:\(//\|\#\).*::' -e 's:^[[:space:]]*::' -e '/^[-+]/d' -e '/^$$/d' $(1))

# =============================================================================
# Content stamps
# =============================================================================
# A stage runs again when the content of its inputs or its command changes,
# never on a date alone. Its stamp holds a hash over both and is rewritten
# only when that hash changes, so a rule that depends on it sees a new date
# exactly then.
define stamp
@mkdir -p $(@D)
@{ printf '%s\n' '$(2)'; sha256sum $(1); } | sha256sum > $@.next
@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

.PHONY: FORCE
FORCE:

# =============================================================================
# Synthesis
# =============================================================================
SYNTH_PART_DIR := build/prx_part/synth
SYNTH_TOP_DIR  := build/prx_top/synth

SYNTH_PART_RUN = $(SYNTH) top prx_part files $(PART_FILES) resets rst_n \
                 sdc constraints/prx_part_func_a_a147.sdc out $(SYNTH_PART_DIR)
SYNTH_PART_INPUTS = $(PART_FILES) $(call list_files,$(PART_FILES)) \
                    $(wildcard constraints/prx_part_*.sdc constraints/prx_grade_*.sdc) tools/synth.tcl

# The top holds prx_part as a black box with the views of its placed
# layout, so the partition is placed before the top is synthesized, also
# from a clean build. The clock entry's hand-placed cells stay exactly as
# written.
SYNTH_TOP_RUN = $(SYNTH) top prx_top files $(TOP_FILES) extra_files $(PART_FILES) \
                box prx_part box_lib $(PART_VIEW_LIB) box_lef $(PART_VIEW_LEF) \
                resets "core_rst_n presetn" hold u_clock_entry \
                sdc constraints/prx_top_func_a_a147.sdc out $(SYNTH_TOP_DIR)
SYNTH_TOP_INPUTS = $(TOP_FILES) $(PART_FILES) $(call list_files,$(TOP_FILES) $(PART_FILES)) \
                   $(wildcard constraints/prx_top_*.sdc constraints/prx_grade_*.sdc) tools/synth.tcl \
                   $(PART_VIEW_LIB) $(PART_VIEW_LEF)

$(SYNTH_PART_DIR)/inputs.sha256: FORCE
	$(call stamp,$(SYNTH_PART_INPUTS),$(SYNTH_PART_RUN) $(SYNTH_VERSION))

$(SYNTH_TOP_DIR)/inputs.sha256: $(PART_VIEW_LIB) $(PART_VIEW_LEF) FORCE
	$(call stamp,$(SYNTH_TOP_INPUTS),$(SYNTH_TOP_RUN) $(SYNTH_VERSION))

$(SYNTH_PART_DIR)/prx_part.v: $(SYNTH_PART_DIR)/inputs.sha256
	@rm -f $@
	@echo "synthesis of prx_part, log in $(SYNTH_PART_DIR)/synth.log"
	@$(SYNTH_PART_RUN) > $(SYNTH_PART_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_PART_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_PART_DIR)/slack.txt

$(SYNTH_TOP_DIR)/prx_top.v: $(SYNTH_TOP_DIR)/inputs.sha256
	@rm -f $@
	@echo "synthesis of prx_top, log in $(SYNTH_TOP_DIR)/synth.log"
	@$(SYNTH_TOP_RUN) > $(SYNTH_TOP_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_TOP_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_TOP_DIR)/slack.txt

.PHONY: synth-part synth-top
synth-part: $(SYNTH_PART_DIR)/prx_part.v
synth-top: $(SYNTH_TOP_DIR)/prx_top.v

# =============================================================================
# Equivalence of the synthesized netlists with the RTL
# =============================================================================
EQUIV_PART_DIR := build/prx_part/equiv
EQUIV_TOP_DIR  := build/prx_top/equiv

EQUIV_PART_RUN = $(EQUIV) --top prx_part --netlist $(SYNTH_PART_DIR)/prx_part.v \
                 --stages $(SYNTH_PART_DIR)/stages --work $(EQUIV_PART_DIR) \
                 --files $(PART_FILES) --clock clk
EQUIV_TOP_RUN  = $(EQUIV) --top prx_top --netlist $(SYNTH_TOP_DIR)/prx_top.v \
                 --stages $(SYNTH_TOP_DIR)/stages --work $(EQUIV_TOP_DIR) \
                 --files $(TOP_FILES) --files $(PART_FILES) --blackbox prx_part \
                 --clock clk_a --clock clk_b --clock pclk --clock scan_clk

$(EQUIV_PART_DIR)/inputs.sha256: $(SYNTH_PART_DIR)/prx_part.v FORCE
	$(call stamp,$< $(call list_files,$(PART_FILES)) tools/equiv_job.sh,$(EQUIV_PART_RUN) $(EQUIV_VERSION))

$(EQUIV_TOP_DIR)/inputs.sha256: $(SYNTH_TOP_DIR)/prx_top.v FORCE
	$(call stamp,$< $(call list_files,$(TOP_FILES) $(PART_FILES)) tools/equiv_job.sh,$(EQUIV_TOP_RUN) $(EQUIV_VERSION))

# The mark is left only by a proof, so a failed or open check runs again.
$(EQUIV_PART_DIR)/proved: $(EQUIV_PART_DIR)/inputs.sha256
	@rm -f $@
	@echo "equivalence of prx_part, log in $(EQUIV_PART_DIR)"
	@$(EQUIV_PART_RUN)
	@touch $@

$(EQUIV_TOP_DIR)/proved: $(EQUIV_TOP_DIR)/inputs.sha256
	@rm -f $@
	@echo "equivalence of prx_top, log in $(EQUIV_TOP_DIR)"
	@$(EQUIV_TOP_RUN)
	@touch $@

.PHONY: equiv-part equiv-top
equiv-part: $(EQUIV_PART_DIR)/proved
equiv-top: $(EQUIV_TOP_DIR)/proved

# =============================================================================
# Cell counts
# =============================================================================
# Standard cells of each netlist, with buffers and tie cells apart from the
# logic. Macros and partitions are counted on their own.
.PHONY: cells
cells: $(SYNTH_PART_DIR)/prx_part.v $(SYNTH_TOP_DIR)/prx_top.v
	@printf '%-9s %8s %8s %8s %6s %10s %7s %7s\n' level cells logic buffers ties registers macros blocks
	@for level in prx_part prx_top; do \
	  awk -F'\t' -v level=$$level 'NR > 1 { count[$$2] += $$3 } \
	    END { cells = 0; \
	          for (kind in count) if (kind != "macro" && kind != "block") cells += count[kind]; \
	          printf "%-9s %8d %8d %8d %6d %10d %7d %7d\n", level, cells, \
	                 cells - count["buffer"] - count["tie"], count["buffer"], count["tie"], \
	                 count["register"], count["macro"], count["block"] }' \
	    build/$$level/synth/cells.tsv; \
	done


# =============================================================================
# Equivalence of the placed partition, scan chains in, with the RTL
# =============================================================================
EQUIV_PLACED_DIR := build/prx_part/equiv_placed

.PHONY: equiv-part-placed
equiv-part-placed: build/prx_part/place/place.odb
	@echo "equivalence of the placed prx_part, log in $(EQUIV_PLACED_DIR)"
	$(EQUIV) --top prx_part --netlist build/prx_part/place/place.v \
	  --work $(EQUIV_PLACED_DIR) --files $(PART_FILES) --clock clk --scan

# =============================================================================
# Landing checks
# =============================================================================
.PHONY: test ci signoff
test: ci
ci:
	scripts/ci.sh

# =============================================================================
# Hand-off
# =============================================================================
# Views, netlists, parasitics and the AFE pin order of both levels, with
# each grade's and mode's constraints resolved to numbers and the timing
# read back from those files alone against the grade's sign-off figures.
# One layout serves both grades, so the layout files and parasitics are
# given once, and the timing models and constraints once for each grade.
#
#   LEVEL.gds  LEVEL.lef  LEVEL.v              layout, abstract and netlist
#   LEVEL_CORNER.spef                          parasitics (slow, typ, fast)
#   LEVEL_GRADE_MODE_CORNER.lib                timing model (a133, a147)
#   LEVEL_GRADE_MODE.resolved.sdc              constraints of the model
#   afe_pin_order.csv                          AFE pins as built
#   readback.rpt                               slacks set against sign-off
#
# Each model is written in a session of its own corner from the grade's
# mode SDC. The partition's func_a models of the layout's grade are handed
# off with any choice of grades, since the top is read back on them. A
# grade's sign-off run is build/signoff/LEVEL for a133 and
# build/signoff/LEVEL_GRADE for every other grade.
HANDOFF_DIR      ?= build/handoff
HANDOFF_WORK     ?= $(CHECK_DIR)/handoff
HANDOFF_JOBS     ?= 2
HANDOFF_GRADES   ?= $(VIEW_GRADES)
HANDOFF_PINS     ?= $(TOP_DIR)/final/afe_pin_order.csv
HANDOFF_RUNS      = $(foreach grade,$(HANDOFF_GRADES),$(TIMING_RUNS:%=$(grade)_%))
HANDOFF_SDCS      = $(foreach level,prx_part prx_top,$(foreach grade,$(HANDOFF_GRADES), \
                      $(MODES:%=$(HANDOFF_DIR)/$(level)_$(grade)_%.resolved.sdc)))

HANDOFF_FILES = $(PART_DIR)/final/prx_part.gds $(TOP_DIR)/final/prx_top.gds \
                $(PART_DIR)/final/prx_part.v $(TOP_DIR)/final/prx_top.v \
                $(PART_VIEWS_DIR)/prx_part.lef $(TOP_VIEWS_DIR)/prx_top.lef \
                $(foreach corner,$(VIEW_CORNERS),$(PART_DIR)/final/prx_part_$(corner).spef \
                  $(TOP_DIR)/final/prx_top_$(corner).spef) \
                $(sort $(HANDOFF_RUNS:%=$(PART_VIEWS_DIR)/grades/prx_part_%.lib) \
                  $(VIEW_CORNERS:%=$(PART_VIEWS_DIR)/grades/prx_part_$(LAYOUT_GRADE)_func_a_%.lib)) \
                $(HANDOFF_RUNS:%=$(TOP_VIEWS_DIR)/grades/prx_top_%.lib) $(HANDOFF_PINS)

.PHONY: handoff handoff-files handoff-sdc handoff-readback
handoff: layout
	@rm -rf $(HANDOFF_DIR)
	@$(MAKE) --no-print-directory handoff-files
	@$(MAKE) --no-print-directory handoff-sdc
	@$(MAKE) --no-print-directory handoff-readback

handoff-files:
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_FILES) $(HANDOFF_DIR)/

# One session for each level, grade and mode, from the final netlist and
# SPEF of every corner, with the partition's func_a views under the top.
# It runs in OpenSTA, because the router's write_sdc names the slow library
# in every set_driving_cell, which a session of another corner cannot read.
# The modes are known only once the layout rules are read, so the files are
# made by a second make.
handoff-sdc:
	@$(MAKE) --no-print-directory $(HANDOFF_SDCS)

# The stem is LEVEL_GRADE_MODE, prx_top_a147_scan_shift for example
handoff_level = $(word 1,$(subst _, ,$(1)))_$(word 2,$(subst _, ,$(1)))
handoff_grade = $(word 3,$(subst _, ,$(1)))
handoff_mode  = $(patsubst $(call handoff_level,$(1))_$(call handoff_grade,$(1))_%,%,$(1))
handoff_build = $(if $(filter prx_part,$(call handoff_level,$(1))),$(PART_DIR),$(TOP_DIR))

$(HANDOFF_DIR)/%.resolved.sdc: FORCE
	@mkdir -p $(HANDOFF_WORK) $(@D)
	@rm -f $@
	LEVEL=$(call handoff_level,$*) MODE=$(call handoff_mode,$*) GRADE=$(call handoff_grade,$*) \
	  SDC_FILE=$(call grade_sdc,$(call handoff_level,$*),$(call handoff_mode,$*),$(call handoff_grade,$*)) \
	  NETLIST=$(call handoff_build,$*)/final/$(call handoff_level,$*).v SPEF_DIR=$(call handoff_build,$*)/final \
	  PART_VIEWS=$(PART_VIEWS_DIR) OUT=$@ $(CHECK_STA) scripts/resolve_sdc.tcl \
	  > $(HANDOFF_WORK)/resolve_$*.log 2>&1 || { grep -E '^FAIL|rror' $(HANDOFF_WORK)/resolve_$*.log | head -20; exit 1; }
	@tail -1 $(HANDOFF_WORK)/resolve_$*.log

# Reads only the hand-off folder and the kit's Liberty. The top reads the
# partition's func_a model of the layout's grade at every grade, as it is
# laid out and signed off on that view.
handoff-readback:
	$(CHECK_PYTHON) scripts/handoff_readback.py --handoff $(HANDOFF_DIR) \
	  $(foreach grade,$(HANDOFF_GRADES),--signoff prx_part:$(grade)=$(call grade_signoff,$(CHECK_SIGNOFF_PART),$(grade))/report.json \
	    --signoff prx_top:$(grade)=$(call grade_signoff,$(CHECK_SIGNOFF_TOP),$(grade))/report.json) \
	  --part-grade $(LAYOUT_GRADE) --modes "$(MODES)" --corners "$(VIEW_CORNERS)" --timer "$(PNR) -exit" \
	  --jobs $(HANDOFF_JOBS) --work $(HANDOFF_WORK)/readback --report $(HANDOFF_DIR)/readback.rpt

# Pictures of both levels from their final layouts, generated by make
# pictures into runs/. Each is drawn in PICTURE_WORK and reduced to a
# 64-colour palette so that it stays small enough to commit.
PICTURE_DIR  ?= runs
PICTURE_WORK ?= build/pictures
MAGICK       ?= magick

# $(call draw_picture,level,build folder)
define draw_picture
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) DEF=$(2)/final/$(1).def PNG=$(PICTURE_WORK)/$(1).png \
	  VIEWS_DIR=$(PART_VIEWS_DIR) $(OPENROAD) -exit -no_splash flow/common/picture.tcl \
	  > $(PICTURE_WORK)/$(1).log 2>&1 || { tail -5 $(PICTURE_WORK)/$(1).log; exit 1; }
	MAGICK_THREAD_LIMIT=$(NUM_THREADS) $(MAGICK) $(PICTURE_WORK)/$(1).png -dither None -colors 64 \
	  -define png:compression-level=9 PNG8:$(PICTURE_DIR)/$(1).png
	@echo "$(PICTURE_DIR)/$(1).png drawn from $(2)/final/$(1).def"
endef

.PHONY: pictures
pictures:
	@mkdir -p $(PICTURE_WORK) $(PICTURE_DIR)
	$(call draw_picture,prx_part,$(PART_DIR))
	$(call draw_picture,prx_top,$(TOP_DIR))

# Every level from a clean checkout to GDS, then the sign-off command and
# the project's own checks. Its failures are the next work.
signoff:
	scripts/signoff.sh

# =============================================================================
# Layout
# =============================================================================
# Read last, so that its rules see the netlists and variables above.
-include flow/layout.mk
-include scripts/checks.mk
-include tests/checks.mk
-include eco/eco2.mk
-include eco/eco3.mk
-include eco/eco4.mk
-include model/model.mk
-include tests/proofs/proofs.mk
