# Corbina-PME reference model
