# DIRECTED RUNS
# Status records under a stalled res_out and early pulses, configuration packets behind
# waiting tracks, reset entry at the ports and the gate field of the status record.
.PHONY: records-tests

records-tests:
	THREADS=$(THREADS) bash tests/records/run.sh
