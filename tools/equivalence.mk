# ----------------------------------------------------------------------------
# equivalence.mk : the equivalence job in test mode
# ----------------------------------------------------------------------------

# EQUIV_TEST_CMD ARGS: as EQUIV_CMD (tools/tools.mk). The job holds test_mode
# at 1 and scan_en at 0, so that the reset synchronizers' test bypass is
# compared; everything else is EQUIV_CMD's.
EQUIV_TEST_CMD = $(subst test_mode: 0},test_mode: 1},$(call EQUIV_CMD,$(1),$(2),$(3)))
