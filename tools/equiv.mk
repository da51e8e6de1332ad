EQCHECK ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 600
EQUIV_LEVELS := tiu_lane_pair atacamite_tiu
EQUIV_GRADE_LEVELS := tiu_lane_pair_1g2 atacamite_tiu_1g2

# A level of the speed grade builds its design under its own name, from the
# grade's copy of the RTL.
equiv_design = $(or $(DESIGN_$*),$*)
$(addprefix equiv-,$(EQUIV_GRADE_LEVELS)): RTL_LIST = $(GRADE_RTL_LIST)

# Every clock of the level. With two clocks at the top, the checker's guards
# against clock pulses and crossings leave its proof without an answer, so the
# job turns them off there (control_rule off). Glitches and clock-domain
# crossings of the top are then not checked by this proof.
EQUIV_CLOCKS_tiu_lane_pair := clk
EQUIV_CLOCKS_atacamite_tiu := clk reg_clk
EQUIV_CLOCKS_tiu_lane_pair_1g2 := $(EQUIV_CLOCKS_tiu_lane_pair)
EQUIV_CLOCKS_atacamite_tiu_1g2 := $(EQUIV_CLOCKS_atacamite_tiu)

# The RTL ties the scan outputs low and leaves scan_in unread, so the check
# holds scan_en low and compares neither design at the scan outputs.
EQUIV_CONSTANTS := scan_en=0
EQUIV_REMOVED_PORTS := scan_out
EQUIV_PHYSICAL_CELLS = $(TAP_CELL_NAME) $(FILL_CELLS)

# An x of the RTL must be matched by every value in the netlist, except at
# release 1.0's top: its memory arbiter reads its six-entry request queues with
# a three-bit pointer, which the RTL leaves as x past the end, so there an x
# may take any value that the netlist gives it. The grade's RTL carries the
# front-end patch, which keeps those reads within the entries.
EQUIV_GOLDEN_X_tiu_lane_pair := free
EQUIV_GOLDEN_X_atacamite_tiu := dont_care
EQUIV_GOLDEN_X_tiu_lane_pair_1g2 := free
EQUIV_GOLDEN_X_atacamite_tiu_1g2 := free

# EQUIV_NETLIST=FILE proves that file in place of the level's own netlist.
EQUIV_NETLIST ?=

.PHONY: equiv equiv-grade $(addprefix equiv-,$(EQUIV_LEVELS) $(EQUIV_GRADE_LEVELS))
equiv: $(addprefix equiv-,$(EQUIV_LEVELS))

# The grade's levels one after the other, after its RTL copy is made.
equiv-grade:
	$(MAKE) --no-print-directory grade-rtl
	$(MAKE) --no-print-directory $(addprefix equiv-,$(EQUIV_GRADE_LEVELS))

# NEWEST NETLIST
# The last stage of the flow whose output is not older than that of the stage
# before it. The finished layout's netlist is taken as written; a database of
# an earlier stage is written out as Verilog first.
define equiv_pick_netlist
level=$(BUILD)/$*; stage=synth; previous=$$level/synth.v; \
if [ -n "$(EQUIV_NETLIST)" ]; then echo "given $(EQUIV_NETLIST)"; exit 0; fi; \
if ! [ -f $$previous ]; then echo "no netlist of $* in $(BUILD)" >&2; exit 1; fi; \
for next in place cts route final; do \
  file=$$level/$$next.odb; \
  if [ $$next = final ]; then file=$$level/final.v; fi; \
  if ! [ -f $$file ] || [ $$previous -nt $$file ]; then break; fi; \
  stage=$$next; previous=$$file; \
done; \
case $$stage in \
  synth|final) echo "$$stage $$previous" ;; \
  *) printf 'read_db %s\nwrite_verilog %s\n' $$previous $(equiv_dir)/$$stage.v | \
       $(LAYPNR) -no_init -no_splash -threads $(EQUIV_THREADS) > $(equiv_dir)/write_netlist.log 2>&1 || exit 1; \
     echo "$$stage $(equiv_dir)/$$stage.v" ;; \
esac
endef

# PROOF OF ONE LEVEL
# The checker runs in the real folder, since it refuses a path through a link,
# and reads its inputs from the folder below. Exit 0 alone is a pass: 1 is a
# difference, 2 no answer within the budget, 3 to 5 a refused input or tool.
equiv_dir = $(BUILD)/$*/equiv
equiv_stages = $(realpath $(BUILD)/$*/synth_stages)

$(addprefix equiv-,$(EQUIV_LEVELS) $(EQUIV_GRADE_LEVELS)): equiv-%:
	rm -rf $(equiv_dir)
	mkdir -p $(equiv_dir)/input
	@( $(equiv_pick_netlist) ) > $(equiv_dir)/netlist.txt
	@echo "equivalence of $*: proving the $$(cut -d' ' -f1 $(equiv_dir)/netlist.txt) netlist $$(cut -d' ' -f2 $(equiv_dir)/netlist.txt)"

	$(GATESYN) ref --top $(equiv_design) $(addprefix --lib ,$(SLOW_LIB_FILES)) \
	  $(addprefix --blackbox ,$(BLACKBOXES_$*)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	  --findings $(equiv_dir)/ref_findings.txt --threads $(EQUIV_THREADS) \
	  -o $(equiv_dir)/input/ref.v $(rtl_files) > $(equiv_dir)/ref.log 2>&1

	$(or $(PYTHON),python3) tools/equiv_job.py netlist --top $(equiv_design) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	  $(addprefix --drop-cell ,$(EQUIV_PHYSICAL_CELLS)) \
	  $$(cut -d' ' -f2 $(equiv_dir)/netlist.txt) $(equiv_dir)/input/netlist.v

	$(or $(PYTHON),python3) tools/equiv_job.py job --top $(equiv_design) --reference input/ref.v --boxes input/ref.v.boxes \
	  --netlist input/netlist.v --liberty $(SLOW_LIB_FILES) $(addprefix --clock ,$(EQUIV_CLOCKS_$*)) \
	  --golden-x $(EQUIV_GOLDEN_X_$*) $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
	  $(addprefix --hints ,$(equiv_stages)) \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) -o $(equiv_dir)/job.yaml

	cd -P $(equiv_dir) || exit 1; start=$$(date +%s); \
	  $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  echo "$$(( $$(date +%s) - start )) s" > seconds.txt; \
	  grep -h -e 'Verdict' eqcheck.out | tail -1; \
	  echo "equivalence of $*: eqcheck exit $$status after $$(cat seconds.txt)"; \
	  test $$status -eq 0
