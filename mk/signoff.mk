# Sign-off of the final layout

.PHONY: signoff

# Rebuild the design to GDS and run the signoff command and the own checks
signoff:
	bash mk/signoff_steps.sh
