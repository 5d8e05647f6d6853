# Timer setup of the flat check

# Time each gate input on its own, as the sign-off timer does. By default this timer lets inputs tied
# to one net switch together, which reads hold up to 16.5 ps worse through tied AO and OA inputs.
set_joint_inputs 0
