# COVERAGE
COVERAGE_JOBS ?= 2
CI_COVERAGE = coverage-eco coverage-row

.PHONY: coverage-afu coverage-eco coverage-row

coverage-afu:
	signoff run signoff/afu.toml --only coverage -j $(COVERAGE_JOBS) --out build/signoff/afu.coverage

coverage-eco: eco-source
	signoff run signoff/afu_eco.toml --only coverage -j $(COVERAGE_JOBS) --out build/signoff/afu_eco.coverage

coverage-row: eco-source
	signoff run signoff/afu_row.toml --only coverage -j $(COVERAGE_JOBS) --out build/signoff/afu_row.coverage
