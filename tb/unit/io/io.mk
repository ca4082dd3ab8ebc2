# Unit tests of the top-level I/O
.PHONY: test-io

test-io: ## LPF check tests, link serializer and ADC capture
	OUT=$(CURDIR)/$(BUILD)/io/unit sh tb/unit/io/run_tests.sh
