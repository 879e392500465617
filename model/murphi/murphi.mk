# Ordering models

MURPHI_BUILD := $(BUILD)/murphi
MURPHI_THREADS := 2
MURPHI_ENV := MURPHI_BUILD=$(MURPHI_BUILD) MURPHI_THREADS=$(MURPHI_THREADS) MURPHI_LIMIT_S=300

.PHONY: model model-bad

# Models of the specified design and of revision A0
model:
	$(MURPHI_ENV) sh model/murphi/runs.sh good

# One rule broken in each run, each with the counterexample it must give
model-bad:
	$(MURPHI_ENV) sh model/murphi/runs.sh bad
