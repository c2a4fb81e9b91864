# Metal-only ECO of a grade's released layout. The recipe flow/eco/$(NAME).tcl
# names the spares and nets that the change rewires; the base layout stays as it
# is, and the revision goes to build/$(NAME)_eco.
METAL_ECO := build/$(NAME)_eco
# named by its full path, so that make takes the released layout as it is and
# never rebuilds it
METAL_ECO_BASE := $(CURDIR)/$(EXPORTS)/final.def
METAL_ECO_RECIPE := flow/eco/$(NAME).tcl
METAL_ECO_SCRIPTS := $(addprefix flow/scripts/,metal_eco.tcl metal_eco_splice.py metal_eco_check.tcl)
METAL_ECO_RESULTS = $(METAL_ECO)/flow/results/asap7/$(DESIGN_NAME)/base
METAL_ECO_LOGS = $(METAL_ECO)/flow/logs/asap7/$(DESIGN_NAME)/base
METAL_ECO_OUTPUTS := final.def final.v final.odb final.spef final.gds routed.def nets.txt route_drc.rpt final_drc.rpt \
	metal_eco.log route.log check.log extract.log gds.log
metal_eco_lefs = ECO_TECH_LEF=$(TECH_LEF) ECO_LEFS="$(RC_LEFS)"

.PHONY: metal-eco
metal-eco: $(METAL_ECO)/final.gds $(METAL_ECO)/final.v $(METAL_ECO)/final.spef
	cat $(METAL_ECO)/metal_eco.log

# Every other net is held while the changed ones are routed in a scratch session,
# and only their entries are spliced into the base DEF. The router's checker then
# reads the whole patched layout, and the netlist and database are written from it.
$(METAL_ECO)/final.def: $(METAL_ECO_BASE) $(METAL_ECO_RECIPE) $(METAL_ECO_SCRIPTS) $(BASE_DIGEST) scripts/layout_digest
	mkdir -p $(METAL_ECO)
	rm -f $(addprefix $(METAL_ECO)/,$(METAL_ECO_OUTPUTS))
	echo "metal eco of $< by $(METAL_ECO_RECIPE)" > $(METAL_ECO)/metal_eco.log
	scripts/layout_digest $< --name $(NAME) --record $(BASE_DIGEST) | tail -1 | tee -a $(METAL_ECO)/metal_eco.log | grep -q "^layout-digest: PASS"
	start=$$(date +%s); \
	$(metal_eco_lefs) ECO_BASE_DEF=$< ECO_RECIPE=$(METAL_ECO_RECIPE) ECO_DRC=$(METAL_ECO)/route_drc.rpt \
	ECO_ROUTED_DEF=$(METAL_ECO)/routed.def ECO_NETS=$(METAL_ECO)/nets.txt \
	$(pnr) flow/scripts/metal_eco.tcl > $(METAL_ECO)/route.log 2>&1 || { tail -20 $(METAL_ECO)/route.log; exit 1; }; \
	grep "^metal eco:" $(METAL_ECO)/route.log >> $(METAL_ECO)/metal_eco.log; \
	echo "metal eco: route $$(( $$(date +%s) - start )) s" >> $(METAL_ECO)/metal_eco.log
	start=$$(date +%s); \
	python3 flow/scripts/metal_eco_splice.py $(TECH_LEF) $< $(METAL_ECO)/routed.def $(METAL_ECO)/nets.txt $@.new \
	  >> $(METAL_ECO)/metal_eco.log || { tail $(METAL_ECO)/metal_eco.log; exit 1; }; \
	$(metal_eco_lefs) ECO_DEF=$@.new ECO_DRC=$(METAL_ECO)/final_drc.rpt ECO_NETLIST=$(METAL_ECO)/final.v ECO_ODB=$(METAL_ECO)/final.odb \
	$(pnr) flow/scripts/metal_eco_check.tcl > $(METAL_ECO)/check.log 2>&1 || { tail -5 $(METAL_ECO)/check.log; exit 1; }; \
	grep "^metal eco check:" $(METAL_ECO)/check.log >> $(METAL_ECO)/metal_eco.log; \
	echo "metal eco: splice and check $$(( $$(date +%s) - start )) s" >> $(METAL_ECO)/metal_eco.log
	mv $@.new $@

$(METAL_ECO)/final.v $(METAL_ECO)/final.odb: $(METAL_ECO)/final.def ;

$(METAL_ECO)/final.spef: $(METAL_ECO)/final.def
	start=$$(date +%s); \
	RC_DEF=$< RC_SPEF=$@ $(extract) > $(METAL_ECO)/extract.log 2>&1 || { tail $(METAL_ECO)/extract.log; exit 1; }; \
	echo "metal eco: parasitics $$(( $$(date +%s) - start )) s" >> $(METAL_ECO)/metal_eco.log

# The stock flow's merge, in a work folder of its own, so that the technology file
# finds the LEFs beside the DEF; streamed from elsewhere the DEF loses its vias.
$(METAL_ECO)/final.gds: $(METAL_ECO)/final.def
	rm -rf $(METAL_ECO)/flow
	mkdir -p $(METAL_ECO_RESULTS) $(METAL_ECO_LOGS)
	cp $< $(METAL_ECO_RESULTS)/6_final.def
	start=$$(date +%s); \
	$(ORFS) WORK_HOME=$(CURDIR)/$(METAL_ECO)/flow do-gds > $(METAL_ECO)/gds.log 2>&1 || { tail $(METAL_ECO)/gds.log; exit 1; }; \
	echo "metal eco: gds $$(( $$(date +%s) - start )) s" >> $(METAL_ECO)/metal_eco.log
	cp $(METAL_ECO_RESULTS)/6_final.gds $@
