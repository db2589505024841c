# Late change: a patched copy of the tree

ECO_TREE := build/eco/tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-tree eco-bench

# Copy the committed sources and apply the change's patches in order
eco-tree: $(ECO_TREE)/.patched

$(ECO_TREE)/.patched: $(ECO_PATCHES) $(shell git ls-files 2>/dev/null | grep -v '^build' | grep -E '^(rtl|tb|model|sim|tests|designs|constraints|flow|scripts|signoff)/')
	@echo "== eco tree"
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	rsync -a --exclude build --exclude .git ./ $(ECO_TREE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_TREE) < $$patch || exit 1; \
	done
	@echo "regenerating the bench cases from the patched model"
	cd $(ECO_TREE) && python3 model/gen_cases.py --out tests/cases > build-cases.log 2>&1 || { tail -20 build-cases.log; exit 1; }
	touch $@

# The testbench of the patched tree, in its own build folder
eco-bench: eco-tree
	$(MAKE) -C $(ECO_TREE) bench THREADS=$(THREADS)
