# mutants that no port can show, proved by the design's cut against its mutated copy, in the four revisions;
# each proof is also run once on a bad input, which must fail; c0's bank mutant is proved against b1's bank
# by the equivalence checker
.PHONY: mutant-proofs

mutant-proofs: b0-src b1-src
	sh tb/equivalence/run_proofs.sh
	sh tb/equivalence/run_proofs.sh build/b0/src b0
	sh tb/equivalence/run_proofs.sh build/b1/src b1
	sh tb/equivalence/c0_proofs.sh
	$(MAKE) c0-rtl-eq-mutants
