MODEL_BUILD := build/model
MODEL_PYTHON ?= python3
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -Wall -Wextra
RING_PERIOD ?= 217.015625

.PHONY: model model-test model-drift model-ring model-odds

model: model-test model-drift model-ring

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/rp_drift: model/rp_drift.c | $(MODEL_BUILD)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread -lm

# UNIT TESTS
model-test: $(MODEL_BUILD)/rp_drift
	PYTHONDONTWRITEBYTECODE=1 RP_DRIFT=$(MODEL_BUILD)/rp_drift $(MODEL_PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# R x P DRIFT
# The first three runs must pass. The last two leave out the renewal or
# write the quotient late, and must fail, so that the check is seen to fail.
# Every run names its period, because the program's default of 217.0 LSB
# lies below the smallest period that a set may load.
model-drift: $(MODEL_BUILD)/rp_drift
	$(MODEL_BUILD)/rp_drift --updates 1e10 --ki 12 --period 217.015625 --window 8192 \
		> $(MODEL_BUILD)/drift_217.log; status=$$?; cat $(MODEL_BUILD)/drift_217.log; exit $$status
	$(MODEL_BUILD)/rp_drift --updates 2.5e9 --ki 14 --period 1000.5 --window 37768 \
		> $(MODEL_BUILD)/drift_1000.log; status=$$?; cat $(MODEL_BUILD)/drift_1000.log; exit $$status
	$(MODEL_BUILD)/rp_drift --updates 2.5e9 --ki 15 --period 4000.0 --window 151000 \
		> $(MODEL_BUILD)/drift_4000.log; status=$$?; cat $(MODEL_BUILD)/drift_4000.log; exit $$status
	status=0; $(MODEL_BUILD)/rp_drift --updates 1e8 --ki 12 --period 217.015625 --renewal none \
		> $(MODEL_BUILD)/drift_none.log || status=$$?; cat $(MODEL_BUILD)/drift_none.log; \
		if [ $$status -ne 1 ]; then echo "model: the run without renewal must fail"; exit 1; fi
	status=0; $(MODEL_BUILD)/rp_drift --updates 1e8 --ki 15 --period 217.015625 --renewal late \
		> $(MODEL_BUILD)/drift_late.log || status=$$?; cat $(MODEL_BUILD)/drift_late.log; \
		if [ $$status -ne 1 ]; then echo "model: the run with a late quotient must fail"; exit 1; fi

# EVENT RING FILL
# The run 1% above the link rate must overflow. The run at the link-matched
# period (217.0139 LSB) is a reference and must pass. The run at RING_PERIOD,
# the smallest period that a set may load, decides.
model-ring: | $(MODEL_BUILD)
	status=0; PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) model/ring_fill.py --rate-excess 0.01 \
		> $(MODEL_BUILD)/ring_fast.log || status=$$?; cat $(MODEL_BUILD)/ring_fast.log; \
		if [ $$status -ne 1 ]; then echo "model: the ring must overflow 1% above the link rate"; exit 1; fi
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) model/ring_fill.py --rate-excess 0 \
		> $(MODEL_BUILD)/ring_matched.log; status=$$?; cat $(MODEL_BUILD)/ring_matched.log; exit $$status
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) model/ring_fill.py --period $(RING_PERIOD) \
		> $(MODEL_BUILD)/ring.log; status=$$?; cat $(MODEL_BUILD)/ring.log; exit $$status

# ACQUISITION ODDS
# PPM windows through the search at every point at mu >= 0.8: at most 0.03%
# of first locks off grid, and at most 44,000 windows to the first lock at
# M = 16, 128-symbol windows, mu = 0.8, 0.129 background photons per slot.
# The run with two agreeing searches (too many off grid) and the run with
# the neighbour bound of 9 (too slow) must fail, so that the check is seen
# to fail on each item; the run with the chip's rule decides. About 12
# minutes in all at one thread.
ODDS_WINDOWS    ?= 2000000
ODDS_LOCK_POINT := s16-0.8

model-odds: | $(MODEL_BUILD)
	status=0; PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) model/acquisition_odds.py --check --confirm 2 \
		--windows $(ODDS_WINDOWS) > $(MODEL_BUILD)/odds_two.log || status=$$?; cat $(MODEL_BUILD)/odds_two.log; \
		if [ $$status -ne 1 ]; then echo "model: the odds check must fail with two agreeing searches"; exit 1; fi
	status=0; PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) model/acquisition_odds.py --check --confirm 3 --bound 9 \
		--points $(ODDS_LOCK_POINT) --windows $(ODDS_WINDOWS) > $(MODEL_BUILD)/odds_bound9.log || status=$$?; \
		cat $(MODEL_BUILD)/odds_bound9.log; \
		if [ $$status -ne 1 ]; then echo "model: the odds check must fail with a neighbour bound of 9"; exit 1; fi
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) model/acquisition_odds.py --check --confirm 3 \
		--windows $(ODDS_WINDOWS) > $(MODEL_BUILD)/odds_three.log; status=$$?; cat $(MODEL_BUILD)/odds_three.log; exit $$status
