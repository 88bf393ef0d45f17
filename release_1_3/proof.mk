# ============================================================================
# proof.mk : sequential proof of release 1.3 against release 1.2
# ============================================================================

R13_PROOF_OLD  = $(ORFS_WORK)/results/asap7/hdmc/release_1_2/1_2_yosys.v
R13_PROOF_NEW  = $(ORFS_WORK)/results/asap7/hdmc/release_1_3/1_2_yosys.v
R13_PROOF_WORK = $(BUILD)/checks/proof_1_3

# The saturation flags of the LMS are formed in every cycle from the base
# word, which 1.3 registers only at a stage edge, so the two releases hold
# other flag values between weight writes. Only a weight write reads them,
# and the port compare covers that.
R13_PROOF = $(PYTHON) $(ROOT)/release_1_3/sequential_proof.py \
            --old $(R13_PROOF_OLD) --new $(R13_PROOF_NEW) --unmerge u_lms.field_saturated_q

# The inverter on D of one bit of U changes the word that the table clear
# writes, so the proof must end in a counterexample.
R13_MUTANT = u_lms.update_column[0].update_slice_q[5]

.PHONY: proof-1.3 proof-1.3-ci proof-1.3-mutant

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------
# The targets make neither netlist and fail when one is missing. They come
# from release-1.2-synth and from the 1.3 synthesis.
# The release run checks two starts. The first clears freeze with a CONTROL
# write, so that the weight update, the history and its forwarding take part
# within the depth. There a readback can reach the core within the depth, and
# 1.3 answers a reset during it otherwise than 1.2 by design (HDMC Interface,
# section 5; the bench runs core_reset_readback and pkt_reset_readback), so
# both resets stay high after the sequence (--hold-resets). The second is the
# reset alone, with freeze set, as in CI, and leaves the resets free. Both
# must pass.
proof-1.3:
	rm -rf $(R13_PROOF_WORK) $(R13_PROOF_WORK)_reset
	cd $(ROOT) && status=0; \
	  $(R13_PROOF) --write 0=0 --hold-resets --depth 6 --timeout 900 --work $(R13_PROOF_WORK) || status=1; \
	  $(R13_PROOF) --depth 8 --timeout 1500 --work $(R13_PROOF_WORK)_reset || status=1; \
	  exit $$status

proof-1.3-ci:
	rm -rf $(R13_PROOF_WORK)_ci
	cd $(ROOT) && $(R13_PROOF) --depth 5 --timeout 420 --work $(R13_PROOF_WORK)_ci

# ---------------------------------------------------------------------------
# Changed copy
# ---------------------------------------------------------------------------
# Passes only on a counterexample: a missing netlist, a crash or a time-out
# also ends the proof with FAIL, and that is not taken as the expected one.
proof-1.3-mutant:
	rm -rf $(R13_PROOF_WORK)_mutant
	cd $(ROOT) && test -f $(R13_PROOF_OLD) && test -f $(R13_PROOF_NEW)
	cd $(ROOT) && if $(R13_PROOF) --depth 6 --timeout 330 --work $(R13_PROOF_WORK)_mutant \
	  --mutate '$(R13_MUTANT)'; then echo "proof-1.3-mutant: FAIL the changed copy passed"; exit 1; fi
	grep -q '^proof-1.3: FAIL counterexample' $(R13_PROOF_WORK)_mutant/result.txt
	@echo "proof-1.3-mutant: PASS the changed copy gave a counterexample"
