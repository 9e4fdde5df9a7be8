# DIRECTED RUNS
# Status records under a stalled res_out and early pulses, configuration packets behind
# waiting tracks and behind a full input buffer, reset entry at the ports, the gate field
# of the status record, the drops of a close that a pulse ends, and the origin of the
# step fields where two pulses follow a gate pulse.
.PHONY: records-tests

records-tests:
	THREADS=$(THREADS) bash tests/records/run.sh
