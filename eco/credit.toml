# Functional trial patch on the release 1.4 base (run 54) in the spine:
# a changed register whose new logic the base already holds

name = "credit"
base = "run 54"
function_neutral = false
reason = "trial of the functional path with no new logic: the fail logger returns a result's credit whether or not the link is open"

rtl_patch = "eco/credit.diff"
