# revision A1: the committed tree with the patches of eco/ applied, built apart from the checkout
A1 = build/a1
A1_TREE = $(A1)/tree
A1_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: a1-tree a1-tests a1-bench

# A context that no longer matches is a reject, because the patches describe the frozen A0 sources.
# The tree is made beside the old one and replaces it only when its content
# differs, so that a run that reads the old tree is not disturbed.
a1-tree:
	test -n "$(A1_PATCHES)"
	rm -rf $(A1_TREE).new
	mkdir -p $(A1_TREE).new
	git archive HEAD | tar -x -C $(A1_TREE).new
	for patch in $(A1_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(A1_TREE).new --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	if diff -r -q $(A1_TREE) $(A1_TREE).new > /dev/null 2>&1; then rm -rf $(A1_TREE).new; \
	else rm -rf $(A1_TREE) && mv $(A1_TREE).new $(A1_TREE); fi

# model tests and the generated cases of the patched tree
a1-tests: a1-tree
	cd $(A1_TREE) && python3 model/gen_cases.py --check
	cd $(A1_TREE) && python3 -m pytest -q -p no:cacheprovider model

a1-bench: a1-tree
	cd $(A1_TREE) && python3 tb/run_bench.py --simulator '$(SIMULATE)' --build $(CURDIR)/$(A1)/bench
