# Runs of the patched bench that ECO 2 adds, after the release's runs
# None: the sign-off takes twelve runs at most, so the patched +test=events
# runs the checks of ECO 2 after its own, and +test=dropped runs them alone
