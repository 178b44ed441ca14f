# White-box bench build with the probes and occupancy checks bound in

FLOW_THREADS ?= 4

.PHONY: bench-checks
bench-checks:
	scripts/bench_checks.sh build/bench_checks $(FLOW_THREADS)
