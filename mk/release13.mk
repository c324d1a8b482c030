# RELEASE 1.3
# The spares base (mk/spares.mk) and ECO 2 on its top (mk/eco2.mk), signed
# off and handed off together.

# LANDING CHECKS
# The spares partition through global placement and the scan stitch, which
# places its groups, with the release's CI checks.
ci-flow-spares: $(G1200_SOURCES)/applied
	$(SPARES_MAKE) ci-flow

.PHONY: ci-flow-spares

# SIGN-OFF OF THE THREE CONFIGURATIONS
signoff-1300: spares eco2
	scripts/signoff_all.sh release13

.PHONY: signoff-1300
