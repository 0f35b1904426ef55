# Constraints of the guard patch logic: none, so that synthesis maps it for area
