# the metal-only revision: every patch of eco/ applied to a copy of the base's sources
ECO_SOURCE := build/eco/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BENCH := build/eco/bench$(if $(GRADE),_$(GRADE))

.PHONY: eco-source eco-bench
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests designs design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SOURCE) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -i -E 's#"(rtl|tb|model|tests)/#"$(ECO_SOURCE)/\1/#' $(ECO_SOURCE)/design.json $(ECO_SOURCE)/designs/*.json

# the sign-off bench on the copy
eco-bench: eco-source
	signoff run -j 4 signoff/$(NAME).toml -D design=$(ECO_SOURCE)/design.json --only design,bench --out $(ECO_BENCH)
