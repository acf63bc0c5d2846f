.PHONY: reset-sweep-bad

# the bench's reset sweep count, seen to fail on a reset_uwb case with its later decisions moved
reset-sweep-bad:
	bash scripts/reset_sweep_bad/run.sh build/signoff/function/bench/obj/bench
