# Spares taken by metal-only changes, read by scripts/check_spares.py. Each row gives the release
# that took the spare, its instance name from eco/spares.tsv, its new function and the net of
# every signal pin as PIN=NET, separated by spaces. An input that stays tied names its tie net.
# A spare whose release is later than the one under check must still be unused.
release	spare	function	connections
