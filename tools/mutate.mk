# Planted faults (tests/mutations.tsv)
.PHONY: mutate

mutate: ## plant every fault of tests/mutations.tsv in a copy and expect its check to fail
	$(PYTHON) tools/mutate.py run --build $(BUILD)
