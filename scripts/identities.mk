# Logic identities of the ECO patches, included by the top Makefile

.PHONY: check-identities
PROJECT_CHECKS += check-identities

check-identities: scripts/check_identities.py
	python3 scripts/check_identities.py
