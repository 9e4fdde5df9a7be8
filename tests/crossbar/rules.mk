# CROSSBAR AND CLOSE TESTS
# Directed runs of the whole design: the order in which hits reach each bank, the links'
# rated load, every hit of a closing event written or counted in its own record, and the
# full-bin count past 255.
crossbar-tests:
	bash tests/crossbar/run.sh

.PHONY: crossbar-tests
