CHECKS := build/checks
PLACED_DEF ?= build/ame/placed.def
SIGNOFF_CONFIG := signoff/ame.toml
SIGNOFF_JOBS ?= 2

.PHONY: check-floorplan slvt early bench mutants

check-floorplan:
	scripts/check_floorplan $(PLACED_DEF)

slvt:
	scripts/slvt_share $(PLACED_DEF)

early:
	mkdir -p $(CHECKS)
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CHECKS)/signoff-early

bench:
	mkdir -p $(CHECKS)
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --only lock,design,bench --out $(CHECKS)/signoff-bench

mutants:
	mkdir -p $(CHECKS)
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(CHECKS)/signoff-mutants
