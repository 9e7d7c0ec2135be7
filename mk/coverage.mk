# COVERAGE
COVERAGE_JOBS ?= 2
CI_COVERAGE = coverage-afu coverage-row

.PHONY: coverage-afu coverage-row

coverage-afu:
	signoff run signoff/afu.toml --only coverage -j $(COVERAGE_JOBS) --out build/signoff/afu.coverage

coverage-row:
	signoff run signoff/afu_row.toml --only coverage -j $(COVERAGE_JOBS) --out build/signoff/afu_row.coverage
